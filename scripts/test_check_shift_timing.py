# The shift timing check must fail on a level whose shift SDC holds scan_en
# at 1 on the port, and on one that gives scan_en no input delay
#   python3 scripts/test_check_shift_timing.py WORK_DIR tile|cluster DATABASE [TILE_VIEW]
import os
import re
import subprocess
import sys
from pathlib import Path


def run_check(level, database, sdc, view):
    environment = dict(os.environ, SHIFT_LEVEL=level, SHIFT_DB=str(database), SHIFT_SDC=str(sdc))
    environment.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    if view:
        environment["SHIFT_TILE_VIEW"] = str(view)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", "scripts/check_shift_timing.tcl"]
    checked = subprocess.run(command, capture_output=True, text=True, env=environment)
    lines = [line for line in checked.stdout.splitlines()
             if line.startswith(("PASS", "FAIL", "shift timing", "scan flops"))]
    print("\n".join(lines))
    return checked.returncode, lines


def main(arguments):
    if len(arguments) not in (3, 4):
        raise SystemExit("usage: test_check_shift_timing.py WORK_DIR tile|cluster DATABASE [TILE_VIEW]")
    work, level, database = Path(arguments[0]), arguments[1], Path(arguments[2])
    view = Path(arguments[3]) if len(arguments) == 4 else None
    work.mkdir(parents=True, exist_ok=True)
    text = Path(f"constraints/rxbf_{level}.scan_shift.sdc").read_text()

    # The constant on the port, as the mode once had it
    on_port = work / f"rxbf_{level}.on_port.sdc"
    on_port.write_text(text + "\nset_case_analysis 1 [get_ports scan_en]\n")

    # scan_en taken out of the ports with a budget
    no_budget_text, count = re.subn(r"(get_ports \{[^}]*?) scan_en(?=[ }])", r"\1", text)
    if count != 1:
        raise SystemExit(f"scan_en stands in {count} port lists of the {level} shift SDC, not one")
    no_budget = work / f"rxbf_{level}.no_budget.sdc"
    no_budget.write_text(no_budget_text)

    results = []
    status, lines = run_check(level, database, on_port, view)
    results.append(("scan_en held on the port", status == 1 and any(line.startswith("FAIL  untimed-hops") for line in lines)))
    status, lines = run_check(level, database, no_budget, view)
    results.append(("scan_en without a budget", status == 1 and any(line.startswith("FAIL  unconstrained") for line in lines)))

    for name, caught in results:
        print(f"{'caught' if caught else 'MISSED'}  {name}")
    missed = sum(not caught for _, caught in results)
    print(f"{len(results) - missed} passed, {missed} failed")
    sys.exit(1 if missed else 0)


main(sys.argv[1:])
