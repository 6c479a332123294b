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


CASES = {
    "workload": case_workload,
    "long": case_long,
    "reload": case_reload,
    "framing": case_framing,
    "saturate": case_saturate,
    "saturate_beam": case_saturate_beam,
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
