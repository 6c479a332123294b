# Flat timing must fail on a cluster whose clock net at the pin of tile 0 carries
# 500 fF more, which makes that tile's registers late against the stops
#   python3 scripts/test_flat_timing.py WORK_DIR TILE_NETLIST TILE_SPEF CLUSTER_NETLIST CLUSTER_SPEF
import os
import re
import subprocess
import sys
from pathlib import Path

EXTRA_FF = 500.0
PIN = ("u_tile_0", "clk")
MODE = "func"
CORNER = "SS"


def load_tile_clock(good, bad):
    # The D_NET that connects the tile's clock pin gets a grounded capacitance
    # at that pin, in the file's own capacitance unit and names.
    text = good.read_text()
    unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(FF|PF)", text, re.M)
    if unit is None:
        raise SystemExit(f"{good} has no *C_UNIT")
    scale = float(unit.group(1)) * (1.0 if unit.group(2) == "FF" else 1000.0)
    instance = PIN[0]
    mapped = re.search(rf"^(\*\d+)\s+{re.escape(instance)}\s*$", text, re.M)
    if mapped:
        instance = mapped.group(1)
    node = f"{instance}:{PIN[1]}"
    blocks = re.split(r"(?m)^(?=\*D_NET )", text)
    hits = [index for index, block in enumerate(blocks)
            if block.startswith("*D_NET") and re.search(rf"^\*I\s+{re.escape(node)}\s", block, re.M)]
    if len(hits) != 1:
        raise SystemExit(f"{good}: {len(hits)} nets connect {node}")
    block = blocks[hits[0]]
    caps = re.search(r"^\*CAP\n(.*?)(?=^\*RES|^\*END)", block, re.M | re.S)
    if caps is None:
        raise SystemExit(f"{good}: the net at {node} has no *CAP section")
    numbers = [int(line.split()[0]) for line in caps.group(1).splitlines() if line.strip()]
    extra = f"{max(numbers, default=0) + 1} {node} {EXTRA_FF / scale:g}\n"
    blocks[hits[0]] = block[:caps.end()] + extra + block[caps.end():]
    bad.write_text("".join(blocks))
    return node


def main(arguments):
    if len(arguments) != 5:
        raise SystemExit("usage: test_flat_timing.py WORK_DIR TILE_NETLIST TILE_SPEF CLUSTER_NETLIST CLUSTER_SPEF")
    work = Path(arguments[0])
    tile_netlist, tile_spef, cluster_netlist, cluster_spef = map(Path, arguments[1:])
    work.mkdir(parents=True, exist_ok=True)
    for path in (tile_netlist, tile_spef, cluster_netlist, cluster_spef):
        if not path.is_file():
            raise SystemExit(f"no input {path}")

    bad_spef = work / "late_tile_0.spef"
    node = load_tile_clock(cluster_spef, bad_spef)
    environment = dict(os.environ, FLAT_MODE=MODE, FLAT_CORNER=CORNER,
                       FLAT_TILE_NETLIST=str(tile_netlist), FLAT_TILE_SPEF=str(tile_spef),
                       FLAT_CLUSTER_NETLIST=str(cluster_netlist), FLAT_CLUSTER_SPEF=str(bad_spef),
                       FLAT_REPORT=str(work / "late_tile_0.rpt"))
    environment.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    command = ["sta", "-no_splash", "-threads", "2", "-exit", "scripts/flat_timing.tcl"]
    checked = subprocess.run(command, capture_output=True, text=True, env=environment)
    (work / "late_tile_0.log").write_text(checked.stdout + checked.stderr)
    lines = [line for line in checked.stdout.splitlines() if line.startswith(("PASS", "FAIL", "flat timing"))]
    print(f"{EXTRA_FF:g} fF added at {node} in {bad_spef}")
    print("\n".join(lines))

    # The ring skew of tile 0 must fail
    caught = checked.returncode == 1 and any(line.startswith("FAIL  ring-skew-0 ") for line in lines)
    unbuilt = any(line.startswith("FAIL  ring-skew ") and "not measured" in line for line in lines)
    print(f"{1 if caught else 0} passed, {0 if caught else 1} failed: flat timing "
          f"{'fails' if caught else 'does not fail'} on the late clock of tile 0"
          + (", because the inputs have no built clock tree" if unbuilt else ""))
    sys.exit(0 if caught else 1)


main(sys.argv[1:])
