"""Quick self-checks of the reference model."""

import filecmp
import random
import re
import sys
import tempfile
import traceback
from pathlib import Path

import gen_cases
import program
import rxbf_model as model

ROOT = Path(__file__).resolve().parents[1]


def random_complex(rng):
    return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))


def test_rounding():
    rs = model.round_saturate
    assert rs(5 << 14, 15, 16) == 2
    assert rs(3 << 14, 15, 16) == 2
    assert rs(-(1 << 14), 15, 16) == 0
    assert rs(-(3 << 14), 15, 16) == -2
    assert rs((1 << 14) + 1, 15, 16) == 1
    assert rs((1 << 14) - 1, 15, 16) == 0
    assert rs(1 << 30, 15, 16) == 32767
    assert rs(-(1 << 31), 15, 16) == -32768
    assert rs((1 << 39) - (1 << 15), 16, 24) == (1 << 23) - 1
    assert rs((1 << 39) - (1 << 15) - 1, 16, 24) == (1 << 23) - 1
    assert rs(((1 << 23) - 2) * (1 << 16) + (1 << 15), 16, 24) == (1 << 23) - 2
    assert rs(-(1 << 39), 16, 24) == -(1 << 23)
    assert model.wrap(1 << 39, 40) == -(1 << 39)
    assert model.beam_round((1 << 40) + (3 << 15), -1) == (2, 0)

    # -1.0 times -1.0 saturates
    assert model.rotate((-32768, 0), (-32768, 0)) == (32767, 0)


def test_three_multiply_product():
    rng = random.Random(7)
    corners = [(-32768, -32768), (-32768, 32767), (32767, -32768), (32767, 32767), (0, -32768)]
    pairs = [(a, b) for a in corners for b in corners]
    pairs += [(random_complex(rng), random_complex(rng)) for _ in range(2000)]
    for (a, b), (c, d) in pairs:
        k1 = c * (a + b)
        k2 = a * (d - c)
        k3 = b * (c + d)
        assert (k1 - k3, k1 + k2) == model.complex_product((a, b), (c, d))
        assert -(1 << 32) <= k1 - k3 < 1 << 32 and -(1 << 32) <= k1 + k2 < 1 << 32


def test_encoding_matches_package():
    text = (ROOT / "rtl" / "rxbf_pkg.sv").read_text()
    positions = dict((name, int(value)) for name, value in re.findall(r"parameter\s+int\s+I_(\w+)\s*=\s*(\d+)\s*;", text))
    codes = dict((name, int(value)) for name, value in re.findall(r"\b(OP_\w+|MOD_\w+)\s*=\s*\d+'d(\d+)", text))
    assert positions and codes, "no field positions or codes found in the package"
    for name, (high, low) in program.FIELDS.items():
        key = name.upper()
        if high == low:
            assert positions[key] == high, name
        else:
            assert (positions[key + "_HI"], positions[key + "_LO"]) == (high, low), name
    for name in ("NOP", "MACZ", "MAC", "ROT", "STORE"):
        assert codes["OP_" + name] == getattr(program, name), name
    for name in ("NONE", "FP", "F", "P0"):
        assert codes["MOD_" + name] == getattr(program, "MOD_" + name), name

    rng = random.Random(3)
    for _ in range(200):
        fields = {name: rng.getrandbits(high - low + 1) for name, (high, low) in program.FIELDS.items()}
        assert program.decode(program.encode(**fields)) == fields


def test_register_file_ports():
    rng = random.Random(11)
    tile = model.Tile(0)
    tile.rf = [rng.getrandbits(80) for _ in range(16)]
    tile.acc = (rng.getrandbits(39), -rng.getrandbits(39))
    old = list(tile.rf)
    old_acc = tile.acc
    x = random_complex(rng)
    y = random_complex(rng)
    z = random_complex(rng)
    tile.rf[1] = program.lane_value(x)
    tile.rf[2] = program.lane_value(y)
    tile.rf[3] = program.lane_value(z)

    loop = [program.encode()] * 16
    # ROT and a pick write entry 6 on edge 7
    loop[0] = program.encode(op=program.ROT, b=6, d=6)
    loop[3] = program.encode(pick=1, d=6)
    # STORE and a pick write entry 9 on edge 8
    loop[1] = program.encode(op=program.STORE, d=9)
    loop[4] = program.encode(pick=1, d=9)
    # pick writes entry 12 on edge 9, injects read it on edges 9 and 10
    loop[5] = program.encode(pick=1, d=12)
    loop[7] = program.encode(inject=1, c=12)
    loop[8] = program.encode(inject=1, c=12)
    # STORE right after the last MAC
    loop[10] = program.encode(op=program.MACZ, a=1, b=2)
    loop[11] = program.encode(op=program.MAC, a=3, b=2)
    loop[12] = program.encode(op=program.STORE, d=13)
    tile.loop = loop

    # The second loop pass writes entry 6 again on edge 23, so stop at edge 19.
    ring = [rng.getrandbits(80) for _ in range(20)]
    ring_out = {}
    for edge in range(20):
        tile.step(ring[edge], edge == 0)
        ring_out[edge] = tile.ring_out

    rotated = model.rotate(model.complex_from_lane(model.lane(old[6], 0)), model.complex_from_lane(model.lane(old[6], 1)))
    assert tile.rf[6] == (ring[6] & ~model.MASK32) | program.lane_value(rotated)
    assert tile.rf[9] == model.partial_word(*old_acc)
    assert ring_out[9] == old[12]
    assert ring_out[10] == ring[8]
    total = [p + q for p, q in zip(model.complex_product(x, y), model.complex_product(z, y))]
    assert tile.rf[13] == model.partial_word(*total)


def cycle_against_formula(frames=6, seed=5):
    rng = random.Random(seed)
    words = gen_cases.random_samples(rng, frames)
    base, step = gen_cases.steering(gen_cases.window("hamming"), 15.0, 6.0)
    cluster = model.Cluster()

    # leftovers of an earlier run must not matter
    cluster.stops = [rng.getrandbits(80) for _ in cluster.stops]
    for tile in cluster.tiles:
        tile.rf = [rng.getrandbits(80) for _ in range(16)]
        tile.acc = (rng.getrandbits(40), rng.getrandbits(40))
        tile.ring_out = rng.getrandbits(80)
        tile.ring_inject = True
    cluster.configure(gen_cases.standard_config(base, step))
    beams = cluster.run(words, frames)
    expected = model.formula_beams(words, base, step, frames)
    assert len(beams) == len(expected) == 4 * frames
    agree = sum(1 for got, want in zip(beams, expected) if got == want)
    return agree, len(expected)


def test_schedule_matches_formula():
    agree, total = cycle_against_formula()
    assert agree == total, f"{agree} of {total} beams agree"


def test_cases_are_current():
    committed = ROOT / "tests" / "cases"
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.main(["--out", folder])
        for name in gen_cases.CASES:
            fresh = Path(folder) / name
            stored = committed / name
            assert stored.is_dir(), f"{stored} is missing"
            names = sorted(path.name for path in fresh.iterdir())
            assert names == sorted(path.name for path in stored.iterdir()), name
            match, mismatch, errors = filecmp.cmpfiles(fresh, stored, names, shallow=False)
            assert not mismatch and not errors, f"{name}: {mismatch + errors} differ"


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=1)
        else:
            print(f"PASS {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
