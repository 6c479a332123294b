# The four-state simulation must fail on RTL whose output FIFO count has no reset
#   python3 scripts/test_four_state_sim.py WORK_DIR
import shutil
import subprocess
import sys
from pathlib import Path

TARGET = "cluster_beam_output.sv"
RESET_LINE = "      count <= '0;\n"


def main(work):
    # Copy of the RTL with the count's reset removed
    rtl = work / "rtl"
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree("rtl", rtl)
    source = (rtl / TARGET).read_text()
    if source.count(RESET_LINE) != 1:
        raise SystemExit(f"cannot find the count reset in {TARGET}")
    (rtl / TARGET).write_text(source.replace(RESET_LINE, ""))

    # The check must fail, and name beam_valid
    checked = subprocess.run([sys.executable, "scripts/four_state_sim.py", "--rtl", str(rtl), "--work", str(work / "sim")],
                             capture_output=True, text=True)
    print(checked.stdout + checked.stderr)
    caught = checked.returncode == 1 and "unknown  beam_valid" in checked.stdout
    print(f"{1 if caught else 0} passed, {0 if caught else 1} failed: the check "
          f"{'fails' if caught else 'does not fail'} on an output FIFO count without reset")
    sys.exit(0 if caught else 1)


if len(sys.argv) != 2:
    raise SystemExit("usage: test_four_state_sim.py WORK_DIR")
main(Path(sys.argv[1]))
