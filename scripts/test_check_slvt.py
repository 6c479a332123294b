# The SLVT check must fail on a netlist with every second cell swapped to SLVT,
# and on a netlist with a statement that it cannot read
#   python3 scripts/test_check_slvt.py GOOD_NETLIST TOP WORK_DIR [--block NAME ...]
import re
import subprocess
import sys
from pathlib import Path


def swap_half(text):
    # Instance types only: a cell name at the start of a statement line
    seen = [0]

    def swap(match):
        seen[0] += 1
        return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL " if seen[0] % 2 else match.group(0)

    return re.sub(r"^(\s*)(\w+)_ASAP7_75t_(?:R|L) ", swap, text, flags=re.M)


def break_statement(text, top):
    found = re.search(rf"^module\s+{re.escape(top)}\b.*?\);\n", text, re.S | re.M)
    if found is None:
        raise SystemExit(f"no module {top} in the good netlist")
    return text[:found.end()] + " 42 = not a statement;\n" + text[found.end():]


def run_check(netlist, top, blocks):
    command = [sys.executable, "scripts/check_slvt.py", str(netlist), top]
    for block in blocks:
        command += ["--block", block]
    return subprocess.run(command, capture_output=True, text=True)


def main(arguments):
    if len(arguments) < 3:
        raise SystemExit("usage: test_check_slvt.py GOOD_NETLIST TOP WORK_DIR [--block NAME ...]")
    good, top, work = Path(arguments[0]), arguments[1], Path(arguments[2])
    blocks = [arguments[i + 1] for i, word in enumerate(arguments) if word == "--block"]
    work.mkdir(parents=True, exist_ok=True)
    text = good.read_text()

    cases = [("half the cells SLVT", swap_half(text), "% of cells are SLVT"),
             ("an unreadable statement", break_statement(text, top), "cannot read")]
    failed = 0
    for name, bad_text, expected in cases:
        bad = work / f"{top}_{name.replace(' ', '_')}.v"
        bad.write_text(bad_text)
        checked = run_check(bad, top, blocks)
        output = checked.stdout + checked.stderr
        caught = checked.returncode == 1 and "FAIL" in output and expected in output
        print(output.strip())
        print(f"{'caught' if caught else 'MISSED'}  {name}")
        failed += not caught
    print(f"{len(cases) - failed} passed, {failed} failed: the SLVT check on bad netlists of {top}")
    sys.exit(1 if failed else 0)


main(sys.argv[1:])
