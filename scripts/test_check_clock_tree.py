# The clock tree check must fail on a tile without a tree, on a cluster
# whose tile view states an insertion delay 100 ps longer than the real one,
# and on a tile view without its ring port figures
#   python3 scripts/test_check_clock_tree.py WORK_DIR PLACED_TILE_DB CLUSTER_DB TILE_VIEW [CLUSTER_SPEF]
import os
import re
import subprocess
import sys
from pathlib import Path

SHIFT_PS = 100.0
CORNER = "SS"


def run_check(level, database, spef=None, view=None):
    environment = dict(os.environ, CLOCK_LEVEL=level, CLOCK_DB=str(database), CLOCK_CORNER=CORNER)
    environment.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    environment.pop("CLOCK_SPEF", None)
    if spef:
        environment["CLOCK_SPEF"] = str(spef)
    if view:
        environment["CLOCK_TILE_VIEW"] = str(view)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", "scripts/check_clock_tree.tcl"]
    checked = subprocess.run(command, capture_output=True, text=True, env=environment)
    lines = [line for line in checked.stdout.splitlines()
             if line.startswith(("PASS", "FAIL", "clock tree", "tile view"))]
    print("\n".join(lines))
    return checked.returncode, "\n".join(lines)


def late_view(view, work):
    # Both clock tree paths of the clk pin moved by the same amount
    text = view.read_text()
    start = re.search(r'pin\s*\(\s*"?clk"?\s*\)\s*\{', text)
    if start is None:
        raise SystemExit(f"{view} has no clk pin")
    head, tail = text[:start.end()], text[start.end():]
    shifted = 0
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        pattern = rf'(timing_type\s*:\s*{kind};\s*cell_rise\(\w+\)\s*\{{\s*values\(")([-0-9.eE]+)("\))'
        tail, count = re.subn(pattern, lambda m: f"{m.group(1)}{float(m.group(2)) + SHIFT_PS:.5f}{m.group(3)}", tail, count=1)
        shifted += count
    if shifted != 2:
        raise SystemExit(f"{view} lacks a clock tree path on its clk pin")
    bad = work / f"late_{view.name}"
    bad.write_text(head + tail)

    # The ring port arrivals beside the view, moved the same way
    figures = view.with_suffix(".ring_port").read_text()
    figures, count = re.subn(r"^(ring_port_arrival_\w+_ps) ([-0-9.eE]+)$",
                             lambda m: f"{m.group(1)} {float(m.group(2)) + SHIFT_PS:.2f}", figures, flags=re.M)
    if count < 2:
        raise SystemExit(f"{view.with_suffix('.ring_port')} lacks the ring port arrivals")
    bad.with_suffix(".ring_port").write_text(figures)
    return bad


def bare_view(view, work):
    # The view alone, without its ring port figures
    bare = work / f"bare_{view.name}"
    bare.write_text(view.read_text())
    bare.with_suffix(".ring_port").unlink(missing_ok=True)
    return bare


def main(arguments):
    if len(arguments) not in (4, 5):
        raise SystemExit("usage: test_check_clock_tree.py WORK_DIR PLACED_TILE_DB CLUSTER_DB TILE_VIEW [CLUSTER_SPEF]")
    work = Path(arguments[0])
    placed_tile, cluster, view = map(Path, arguments[1:4])
    spef = Path(arguments[4]) if len(arguments) == 5 else None
    work.mkdir(parents=True, exist_ok=True)

    results = []
    status, output = run_check("tile", placed_tile)
    results.append(("tile without a tree", status == 1 and "no built clock tree" in output))
    status, output = run_check("cluster", cluster, spef, late_view(view, work))
    late_tiles = sum(line.startswith("FAIL  tile-pins-") for line in output.splitlines())
    results.append((f"tile view {SHIFT_PS:.0f} ps late", status == 1 and late_tiles == 16))
    status, output = run_check("cluster", cluster, spef, bare_view(view, work))
    results.append(("tile view without ring port figures", status == 1 and "no ring port figures" in output))

    for name, caught in results:
        print(f"{'caught' if caught else 'MISSED'}  {name}")
    failed = sum(not caught for _, caught in results)
    print(f"{len(results) - failed} passed, {failed} failed: the clock tree check on bad inputs")
    sys.exit(1 if failed else 0)


main(sys.argv[1:])
