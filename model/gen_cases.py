"""Writes the test cases of tests/cases from the reference model."""

import argparse
import math
import random
import shutil
import sys
from collections import Counter
from pathlib import Path

import program
import rxbf_model as model

CASES_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"
CHANNELS = model.SAMPLES_PER_FRAME
FULL_SCALE = 32768


# Weights
def quantize(value):
    return max(-FULL_SCALE, min(FULL_SCALE - 1, math.floor(value * FULL_SCALE + 0.5)))


def polar(magnitude, degrees):
    angle = math.radians(degrees)
    return (quantize(magnitude * math.cos(angle)), quantize(magnitude * math.sin(angle)))


def window(kind, peak=0.9999):
    values = []
    for c in range(CHANNELS):
        phase = 2.0 * math.pi * (c + 0.5) / CHANNELS
        if kind == "hamming":
            values.append(0.54 - 0.46 * math.cos(phase))
        elif kind == "hann":
            values.append(0.5 - 0.5 * math.cos(phase))
        elif kind == "blackman":
            values.append(0.42 - 0.5 * math.cos(phase) + 0.08 * math.cos(2.0 * phase))
        else:
            values.append(1.0)
    scale = peak / max(values)
    return [value * scale for value in values]


def steering(apodization, angle, degrees_per_channel, step_magnitude=1.0):
    # Half-wavelength pitch, so the phase of channel c for angle theta is
    # 180 * x * sin(theta) degrees, x measured from the array centre.
    base = []
    step = []
    for c in range(CHANNELS):
        position = c - (CHANNELS - 1) / 2.0
        base.append(polar(apodization[c], 180.0 * position * math.sin(math.radians(angle))))
        step.append(polar(step_magnitude, degrees_per_channel * position))
    return base, step


def random_samples(rng, frames):
    count = frames * CHANNELS
    return [model.sample_word((rng.randint(-FULL_SCALE, FULL_SCALE - 1), rng.randint(-FULL_SCALE, FULL_SCALE - 1)))
            for _ in range(count)]


def marked(words):
    return [(1 if index % CHANNELS == 0 else 0, word) for index, word in enumerate(words)]


# Expected beams
def standard_config(base, step):
    return program.program_writes(program.standard_program(), program.start_offsets()) + program.weight_writes(base, step)


def checked_run(cluster, config, words, frames, base, step, log=None):
    cluster.configure(config)
    beams = cluster.run(words, frames)
    expected = model.formula_beams(words, base, step, frames, log)
    if beams != expected:
        mismatches = sum(1 for got, want in zip(beams, expected) if got != want)
        raise AssertionError(f"cycle model and formula differ on {mismatches} of {len(expected)} beams")
    return beams


def standard_case(base, step, words, frames, log=None):
    cluster = model.Cluster()
    config = standard_config(base, step)
    beams = checked_run(cluster, config, words, frames, base, step, log)
    return {"config": config, "samples": marked(words), "beams": beams}


# Cases
def case_workload():
    rng = random.Random(1101)
    frames = 48
    base, step = steering(window("hamming"), -12.0, 4.0)
    return standard_case(base, step, random_samples(rng, frames), frames)


def case_long():
    rng = random.Random(1102)
    frames = 210
    base, step = steering(window("blackman"), 20.0, 7.3, step_magnitude=0.9995)
    case = standard_case(base, step, random_samples(rng, frames), frames)

    # magnitude left after rotating through every beam of the run without a restart
    ratios = []
    for c in range(CHANNELS):
        if math.hypot(*base[c]) < FULL_SCALE / 4:
            continue
        weight = base[c]
        for _ in range(model.BEAMS_PER_FRAME * frames - 1):
            weight = model.rotate(weight, step[c])
        ratios.append(math.hypot(*weight) / math.hypot(*base[c]))
    case["note"] = f"unrestarted rotation keeps {min(ratios):.3f} to {max(ratios):.3f} of the base magnitude ({len(ratios)} channels above 0.25)"
    return case


def case_reload():
    rng = random.Random(1103)
    frames = 24
    words = random_samples(rng, frames)
    base, step = steering(window("hamming"), 0.0, 2.0)
    base2, step2 = steering(window("rectangular", 0.75), -25.0, 5.5)
    config2 = program.weight_writes(base2, step2)

    cluster = model.Cluster()
    config = standard_config(base, step)
    beams = checked_run(cluster, config, words, frames, base, step)
    beams2 = checked_run(cluster, config2, words, frames, base2, step2)
    return {"config": config, "samples": marked(words), "beams": beams, "config2": config2, "beams2": beams2}


def case_framing():
    rng = random.Random(1104)
    frames = 16
    base, step = steering(window("hann"), 5.0, 3.0)
    case = standard_case(base, step, random_samples(rng, frames), frames)

    # frame 5 carries its marker on channel 7 instead of channel 0
    samples = case["samples"]
    samples[5 * CHANNELS] = (0, samples[5 * CHANNELS][1])
    samples[5 * CHANNELS + 7] = (1, samples[5 * CHANNELS + 7][1])
    return case


def case_saturate():
    rng = random.Random(1105)
    frames = 8
    crafted = [
        ((-32768, 0), (-32768, 0)),
        ((-32768, 32767), (32767, 32767)),
        ((-32768, -32768), (-32768, -32768)),
        ((32767, -32768), (32767, -32768)),
        ((-32768, 0), (0, -32768)),
        ((5, -3), (16384, 0)),
        ((3, -5), (16384, 0)),
        ((7, 9), (0, 16384)),
        ((-29, 13), (0, -16384)),
    ]
    base = []
    step = []
    for c in range(CHANNELS):
        if c < len(crafted):
            weight, rotation = crafted[c]
        else:
            weight = (rng.randint(-FULL_SCALE, FULL_SCALE - 1), rng.randint(-FULL_SCALE, FULL_SCALE - 1))
            rotation = (rng.randint(-FULL_SCALE, FULL_SCALE - 1), rng.randint(-FULL_SCALE, FULL_SCALE - 1))
        base.append(weight)
        step.append(rotation)

    log = Counter()
    case = standard_case(base, step, random_samples(rng, frames), frames, log)
    for event in ("sat_high", "sat_low", "tie_up", "tie_down"):
        if not log["weight", event]:
            raise AssertionError(f"weight update never reaches {event}")
    case["note"] = "weight update " + ", ".join(f"{event} {log['weight', event]}" for event in ("sat_high", "sat_low", "tie_up", "tie_down"))
    return case


def case_saturate_beam():
    rng = random.Random(1106)
    frames = 8
    half = 1 << 15
    unit = 1 << 16

    # Sum wanted in the beam adder for entry 8 + e, before the 40-bit wrap
    targets = [
        ((1 << 39) - half, -(1 << 39)),
        (5 * half, 7 * half),
        (-5 * half, -7 * half),
        ((1 << 39) + 5 * unit, (1 << 40) + 7),
        ((1 << 39) - 1, ((1 << 23) - 1) * unit + half - 1),
        (((1 << 23) - 2) * unit + half, -(1 << 39) + half),
        (-(1 << 39) + 3 * half, 1 << 38),
        (rng.getrandbits(40), rng.getrandbits(40)),
    ]

    # spread each sum over the 16 tiles with random words that wrap
    words = [[0] * 8 for _ in range(program.TILES)]
    for e, (real, imag) in enumerate(targets):
        spread = []
        for part in (real, imag):
            values = [rng.getrandbits(40) for _ in range(program.TILES - 1)]
            values.append((part - sum(values)) & model.MASK40)
            spread.append(values)
        for tile in range(program.TILES):
            words[tile][e] = model.partial_word(spread[0][tile], spread[1][tile])

    config = program.program_writes(program.injection_program(), program.start_offsets())
    for tile in range(program.TILES):
        for e in range(8):
            config += program.entry_writes(tile, 8 + e, words[tile][e])

    samples = random_samples(rng, frames)
    cluster = model.Cluster()
    cluster.configure(config)
    beams = cluster.run(samples, frames)

    # beam n is summed in global period n + 5, whose counters select e = (n + 5) mod 8
    log = Counter()
    expected = []
    for n in range(frames * model.BEAMS_PER_FRAME):
        e = (n + model.FIRST_VALID_PERIOD) % 8
        real = sum(model.partial_from_word(words[tile][e])[0] for tile in range(program.TILES))
        imag = sum(model.partial_from_word(words[tile][e])[1] for tile in range(program.TILES))
        expected.append(model.beam_round(real, imag, log))
    if beams != expected:
        raise AssertionError("injection program beams differ from the direct sum")
    for event in ("sat_high", "tie_up", "tie_down"):
        if not log["beam", event]:
            raise AssertionError(f"beam rounding never reaches {event}")
    if not any(-(1 << 23) in beam for beam in beams):
        raise AssertionError("beam never reaches the negative limit")
    case = {"config": config, "samples": marked(samples), "beams": beams}
    case["note"] = "beam rounding " + ", ".join(f"{event} {log['beam', event]}" for event in ("sat_high", "sat_low", "tie_up", "tie_down"))
    return case


# Relay programs
def inject_program(entry):
    # Every slot injects one loaded entry, so every stop holds its tile's word
    # and every instruction register holds an inject when the run stops.
    return [program.encode(inject=1, c=entry)] * program.LOOP_LENGTH


def relay_program():
    # The pick in slot 1 copies the word that the tile before has just
    # injected, and the next loop injects the copy again. The STORE overwrites
    # the other two copies, so the tile injects its own STORE and its
    # neighbour's in turn. Two picks a loop leave P odd after slot 1, so the
    # MACs with modifier 3 read the copies in entries 3 and 7.
    loop = [program.encode(op=program.NOP)] * program.LOOP_LENGTH
    loop[0] = program.encode(pick=1, d=0, dmod=program.MOD_FP, inject=1, c=1, cmod=program.MOD_FP)
    loop[1] = program.encode(pick=1, d=2, dmod=program.MOD_FP)
    loop[2] = program.encode(op=program.MACZ, a=0, b=8)
    loop[3] = program.encode(op=program.MAC, a=4, b=9)
    loop[4] = program.encode(op=program.MAC, a=2, amod=program.MOD_P0, b=10)
    loop[5] = program.encode(op=program.MAC, a=6, amod=program.MOD_P0, b=11)
    loop[6] = program.encode(op=program.STORE, d=4, dmod=program.MOD_FP)
    return loop


def offset_all_writes(offset):
    return [(0x3004, offset)]


def relay_slot(tile, loop):
    # With every start offset 0 all tiles swap on the same edge
    return 16 * loop - tile if tile else 16 * loop


def case_relay():
    rng = random.Random(1107)
    frames = 15
    words = random_samples(rng, frames)

    # Run one: a single frame with the inject program
    first = [rng.getrandbits(80) for _ in range(program.TILES)]
    config = [(program.loop_all_address(entry), word) for entry, word in enumerate(inject_program(7))]
    config += offset_all_writes(0)
    for tile in range(program.TILES):
        config += program.entry_writes(tile, 7, first[tile])
        for k in range(4):
            weight = (rng.randint(-FULL_SCALE, FULL_SCALE - 1), rng.randint(-FULL_SCALE, FULL_SCALE - 1))
            config.append((program.rf_address(tile, 8 + k, 0), program.lane_value(weight)))

        # entries that the relay program reads before its first write to them
        config += program.entry_writes(tile, 1, rng.getrandbits(80))
        config.append((program.rf_address(tile, 0, 0), rng.getrandbits(32)))
        config.append((program.rf_address(tile, 4, 0), rng.getrandbits(32)))

    # Run two: the relay program, with entry 7 loaded again. With start offset
    # 0, the first swap of tile t + 1 takes the word that reaches stop t two
    # edges after the start, so an inject left over from run one would show.
    second = [rng.getrandbits(80) for _ in range(program.TILES)]
    config2 = [(program.loop_all_address(entry), word) for entry, word in enumerate(relay_program())]
    for tile in range(program.TILES):
        config2 += program.entry_writes(tile, 7, second[tile])

    def run_both(cluster):
        cluster.configure(config)
        first_beams = cluster.run(words[:CHANNELS], 1)
        cluster.configure(config2)
        return first_beams, cluster.run(words[CHANNELS:], frames - 1)

    cluster = model.Cluster()
    first_beams, relay_beams = run_both(cluster)
    captured = cluster.captured
    real, imag = model.partial_from_word(first[program.TILES - 1])
    if first_beams != [model.beam_round(16 * real, 16 * imag)] * model.BEAMS_PER_FRAME:
        raise AssertionError("inject program beams differ from sixteen copies of tile 15's word")

    # Nothing that the configuration leaves unwritten may reach a beam
    leftover = model.Cluster()
    leftover.stops = [rng.getrandbits(80) for _ in leftover.stops]
    for tile in leftover.tiles:
        tile.rf = [rng.getrandbits(80) for _ in range(16)]
        tile.acc = (rng.getrandbits(40), rng.getrandbits(40))
    if run_both(leftover) != (first_beams, relay_beams):
        raise AssertionError("relay beams depend on entries that the configuration leaves unwritten")

    # Odd loops carry the copy of the neighbour's word from the loop before
    loops = (frames - 1) * model.BEAMS_PER_FRAME
    for loop in range(3, loops, 2):
        if captured[relay_slot(0, loop)] != words[CHANNELS + relay_slot(0, loop - 1) + 1]:
            raise AssertionError(f"tile 0 loop {loop} does not inject its copy of the sample")
        for tile in range(1, program.TILES):
            if captured[relay_slot(tile, loop)] != captured[relay_slot(tile - 1, loop - 1)]:
                raise AssertionError(f"tile {tile} loop {loop} does not inject its neighbour's word")

    # Every bit of the copies that reach valid beams takes both values in every tile
    for tile in range(1, program.TILES):
        copied = [captured[relay_slot(tile - 1, loop - 1)] for loop in range(model.FIRST_VALID_PERIOD + 2, loops, 2)]
        ones = 0
        zeros = 0
        for word in copied:
            ones |= word
            zeros |= ~word & model.MASK80
        if ones != model.MASK80 or zeros != model.MASK80:
            raise AssertionError(f"words copied by tile {tile} leave bits constant")

    case = {"config": config, "samples": marked(words), "beams": first_beams + relay_beams, "config2": config2}
    case["note"] = f"{len(config2)} more writes before the relay run over {frames - 1} frames"
    return case


# Beams on rounding ties
def booth_digits(value):
    bits = value & 0xFFFF
    digits = []
    for position in range(8):
        low = (bits >> (2 * position - 1)) & 1 if position else 0
        middle = (bits >> (2 * position)) & 1
        high = (bits >> (2 * position + 1)) & 1
        digits.append((position, middle + low - 2 * high))
    return digits


def case_ties():
    rng = random.Random(1108)
    frames = 10
    half = 1 << 15
    minus_j = (0, -FULL_SCALE)
    half_step = (FULL_SCALE // 2, 0)

    # Adjuster channels, each with weight 1 in one beam and 2, 4, 8 in the beams before
    adjusters = {48: ((1, 0), (0, 0)), 53: ((2, 0), half_step), 58: ((4, 0), half_step), 63: ((8, 0), half_step)}

    # Other channels rotate by -j exactly, or by one half so that every
    # rotation product is a rounding tie. Every tile's multipliers must hold
    # every Booth digit value in every position, for the real and the
    # imaginary part of the weight. Digit +2 cannot occur in position 0,
    # whose lowest bit is the padding zero.
    base = [None] * CHANNELS
    step = [None] * CHANNELS
    wanted = {(position, digit) for position in range(8) for digit in range(-2, 3)} - {(0, 2)}
    for tile in range(program.TILES):
        channels = [tile + 16 * k for k in range(4)]
        for attempt in range(1000):
            for k, c in enumerate(channels):
                if c in adjusters:
                    base[c], step[c] = adjusters[c]
                elif k == 2:
                    base[c] = (rng.randint(-FULL_SCALE // 2, FULL_SCALE // 2 - 1) | 1, rng.randint(-FULL_SCALE // 2, FULL_SCALE // 2 - 1) | 1)
                    step[c] = half_step
                else:
                    base[c] = (rng.randint(-FULL_SCALE, FULL_SCALE - 1), rng.randint(-FULL_SCALE, FULL_SCALE - 1))
                    step[c] = minus_j
            weights = [w for c in channels for w in model.beam_weights(base[c], step[c], model.BEAMS_PER_FRAME)]
            real_digits = {digit for w in weights for digit in booth_digits(w[0])}
            imag_digits = {digit for w in weights for digit in booth_digits(w[1])}
            if wanted <= real_digits and wanted <= imag_digits:
                break
        else:
            raise AssertionError(f"no weights found for tile {tile}")

    weights = [model.beam_weights(base[c], step[c], model.BEAMS_PER_FRAME) for c in range(CHANNELS)]
    coefficients = {c: [weights[c][b][0] for b in range(model.BEAMS_PER_FRAME)] for c in adjusters}
    imaginary = [weights[c][b][1] for c in adjusters for b in range(model.BEAMS_PER_FRAME)]
    if any(imaginary) or coefficients != {48: [1, 0, 0, 0], 53: [2, 1, 0, 0], 58: [4, 2, 1, 0], 63: [8, 4, 2, 1]}:
        raise AssertionError(f"adjuster weights are {coefficients}")

    # Corner values in the first frames, random full scale after them
    corners = [0x7FFF, 0x8000, 0x5555, 0xAAAA, 0x0001, 0xFFFF, 0x3333, 0xCCCC, 0x6666, 0x9999, 0x0000, 0x8001]
    values = []
    for frame in range(frames):
        frame_values = []
        for c in range(CHANNELS):
            if frame < 2:
                pair = (model.wrap(corners[(c + frame) % len(corners)], 16), model.wrap(corners[(5 * c + 3 * frame + 1) % len(corners)], 16))
            else:
                pair = (rng.randint(-FULL_SCALE, FULL_SCALE - 1), rng.randint(-FULL_SCALE, FULL_SCALE - 1))
            frame_values.append(pair)

        # Solve the adjusters from the last beam back, so that every sum sits
        # exactly on a tie of the beam rounding
        for part in range(2):
            sums = [sum(model.complex_product(frame_values[c], weights[c][b])[part] for c in range(CHANNELS) if c not in adjusters)
                    for b in range(model.BEAMS_PER_FRAME)]
            for beam, c in ((3, 63), (2, 58), (1, 53), (0, 48)):
                others = sum(frame_values[a][part] * coefficients[a][beam] for a in adjusters if a > c)
                needed = (half - sums[beam] - others) % (1 << 16)
                solved = model.wrap(needed, 16)
                pair = list(frame_values[c])
                pair[part] = solved
                frame_values[c] = tuple(pair)
        values += frame_values
    words = [model.sample_word(pair) for pair in values]

    # Every beam of every frame is an exact tie in both parts
    for frame in range(frames):
        frame_samples = [model.complex_from_lane(word) for word in words[frame * CHANNELS:(frame + 1) * CHANNELS]]
        for beam in range(model.BEAMS_PER_FRAME):
            real = imag = 0
            for partial in model.formula_partials(frame_samples, weights, beam):
                real = model.wrap(real + partial[0], model.ACC_WIDTH)
                imag = model.wrap(imag + partial[1], model.ACC_WIDTH)
            if real % (1 << 16) != half or imag % (1 << 16) != half:
                raise AssertionError(f"frame {frame} beam {beam} is not on a tie")

    log = Counter()
    case = standard_case(base, step, words, frames, log)
    case["note"] = f"every beam on a tie, weight update tie_up {log['weight', 'tie_up']}, tie_down {log['weight', 'tie_down']}"
    return case


CASES = {
    "workload": case_workload,
    "long": case_long,
    "reload": case_reload,
    "framing": case_framing,
    "saturate": case_saturate,
    "saturate_beam": case_saturate_beam,
    "relay": case_relay,
    "ties": case_ties,
}


# Output
def config_lines(writes):
    return [f"{address:04x}{data:08x}" for address, data in writes]


def beam_lines(beams):
    return [f"{imag & 0xFFFFFF:06x}{real & 0xFFFFFF:06x}" for real, imag in beams]


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(folder, case):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    config2 = case.get("config2", [])
    meta = [len(case["config"]), len(case["samples"]), len(case["beams"]), len(config2)]
    write_lines(folder / "meta.hex", [f"{value:08x}" for value in meta])
    write_lines(folder / "config.hex", config_lines(case["config"]))
    write_lines(folder / "samples.hex", [f"{first:01x}{word:08x}" for first, word in case["samples"]])
    write_lines(folder / "beams.hex", beam_lines(case["beams"]))
    if config2:
        write_lines(folder / "config2.hex", config_lines(config2))
    if "beams2" in case:
        write_lines(folder / "beams2.hex", beam_lines(case["beams2"]))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder for the case folders")
    parser.add_argument("cases", nargs="*", help="cases to write (default all)")
    args = parser.parse_args(argv)
    unknown = [name for name in args.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    for name in args.cases or CASES:
        case = CASES[name]()
        write_case(args.out / name, case)
        line = f"{name}: {len(case['config'])} writes, {len(case['samples'])} samples, {len(case['beams'])} beams"
        if "note" in case:
            line += f", {case['note']}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
