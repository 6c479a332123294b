# The scan shift simulation must fail on a tile with two chain cells swapped and on one with an SI cut
#   python3 scripts/test_scan_shift_sim.py GOOD_DATABASE CHAINS WORK_DIR
import re
import subprocess
import sys
from pathlib import Path


def write_netlist(database, netlist):
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
    if run.returncode != 0 or not netlist.is_file():
        raise SystemExit(f"could not write {netlist}:\n{run.stdout}{run.stderr}")


def chain_cells(chains, chain):
    cells = []
    inside = False
    for line in Path(chains).read_text().splitlines():
        words = line.split()
        if words[:2] == ["chain", str(chain)]:
            inside = True
        elif words[:1] == ["end"]:
            inside = False
        elif inside and words[1] == "flop":
            cells.append(words[2])
    return cells


def instance_pattern(name):
    plain = name.replace("\\[", "[").replace("\\]", "]")
    return re.compile(r"(\n\s*SDFH\w+\s+" + r"\\?" + re.escape(plain) + r"\s+\((?:[^;])*?\.SI\()([^)]*)(\))")


def scan_input(text, name):
    found = instance_pattern(name).search(text)
    if found is None:
        raise SystemExit(f"{name} not found in the netlist")
    return found.group(2)


def set_scan_input(text, name, net):
    return instance_pattern(name).sub(lambda found: found.group(1) + net + found.group(3), text, count=1)


def swapped(text, cells, first, second):
    # The cells at two depths trade places: each takes the other's SI, and
    # the cell after each takes the other's output.
    nets = {name: scan_input(text, name) for name in
            (cells[first], cells[second], cells[first + 1], cells[second + 1])}
    text = set_scan_input(text, cells[first], nets[cells[second]])
    text = set_scan_input(text, cells[second], nets[cells[first]])
    text = set_scan_input(text, cells[first + 1], nets[cells[second + 1]])
    return set_scan_input(text, cells[second + 1], nets[cells[first + 1]])


def main(database, chains, work):
    work.mkdir(parents=True, exist_ok=True)
    good = work / "rxbf_tile.v"
    write_netlist(database, good)
    text = good.read_text()

    cells = chain_cells(chains, 0)
    broken = {
        "swap": swapped(text, cells, 100, 400),
        "cut": set_scan_input(text, chain_cells(chains, 2)[250], ""),
    }
    passed = 0
    for case, netlist_text in broken.items():
        netlist = work / f"rxbf_tile_{case}.v"
        netlist.write_text(netlist_text)
        if netlist_text == text:
            raise SystemExit(f"the {case} netlist is the same as the good one")
        run = subprocess.run([sys.executable, "scripts/scan_shift_sim.py", "tile", "--netlist", str(netlist),
                              "--chains", str(chains), "--work", str(work / case)], capture_output=True, text=True)
        print(run.stdout.strip())
        caught = run.returncode == 1 and "SCAN SHIFT FAIL" in run.stdout and "MISMATCH" in run.stdout
        print(f"{case}: the simulation {'fails' if caught else 'does not fail'}")
        passed += caught
    print(f"{passed} passed, {len(broken) - passed} failed")
    sys.exit(0 if passed == len(broken) else 1)


if len(sys.argv) != 4:
    raise SystemExit("usage: test_scan_shift_sim.py GOOD_DATABASE CHAINS WORK_DIR")
main(Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3]))
