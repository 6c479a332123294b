# The hand-off read-back must fail on a LEF with one pin renamed and on a
# hand-off folder without its SPEF
#   $PYTHON_EXE scripts/test_handoff_readback.py HANDOFF_DIR LEVEL WORK_DIR [READBACK_OPTION ...]
import re
import shutil
import subprocess
import sys
from pathlib import Path

SUFFIX = "_renamed"


def views_of(source, target):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for path in source.iterdir():
        if path.is_file():
            (target / path.name).symlink_to(path.resolve())


def rename_first_signal_pin(good, bad):
    text = good.read_text()
    for found in re.finditer(r"^(\s*PIN\s+)(\S+)(.*?^\s*END\s+)(\S+)\s*$", text, re.M | re.S):
        if found.group(2) == found.group(4) and re.search(r"\bUSE\s+SIGNAL\b", found.group(3)):
            name = found.group(2)
            renamed = found.group(1) + name + SUFFIX + found.group(3) + name + SUFFIX
            bad.write_text(text[:found.start()] + renamed + text[found.end():])
            return name
    raise SystemExit(f"{good} has no signal pin")


def read_back(folder, level, options, report):
    command = [sys.executable, str(Path(__file__).with_name("handoff_readback.py")), str(folder), level, str(report),
               *options]
    checked = subprocess.run(command, capture_output=True, text=True)
    report.with_suffix(".log").write_text(checked.stdout + checked.stderr)
    return checked.returncode, [line for line in checked.stdout.splitlines() if line.startswith(("FAIL", "handoff"))]


def main(arguments):
    if len(arguments) < 3:
        raise SystemExit("usage: test_handoff_readback.py HANDOFF_DIR LEVEL WORK_DIR [READBACK_OPTION ...]")
    source, level, work = Path(arguments[0]), arguments[1], Path(arguments[2])
    options = arguments[3:]
    if not (source / f"{level}.lef").is_file():
        raise SystemExit(f"no {level}.lef in {source}")
    results = []

    # Renamed pin
    folder = work / "renamed_pin"
    views_of(source, folder)
    (folder / f"{level}.lef").unlink()
    name = rename_first_signal_pin(source / f"{level}.lef", folder / f"{level}.lef")
    status, lines = read_back(folder, level, options, work / "renamed_pin.txt")
    print(f"{name} renamed to {name}{SUFFIX} in {folder / f'{level}.lef'}")
    print("\n".join(lines))
    caught = status == 1 and any(line.startswith("FAIL  pin names ") and name + SUFFIX in line for line in lines)
    results.append((caught, f"read-back {'fails' if caught else 'does not fail'} on the renamed pin {name}"))

    # Missing parasitics
    folder = work / "no_spef"
    views_of(source, folder)
    (folder / f"{level}.spef").unlink()
    status, lines = read_back(folder, level, options, work / "no_spef.txt")
    print(f"{level}.spef removed from {folder}")
    print("\n".join(lines))
    caught = status == 1 and any(line.startswith("FAIL  views ") and f"{level}.spef" in line for line in lines)
    results.append((caught, f"read-back {'fails' if caught else 'does not fail'} without {level}.spef"))

    passed = sum(1 for caught, _ in results if caught)
    for caught, text in results:
        print(f"{'PASS' if caught else 'FAIL'}  {text}")
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) else 1)


main(sys.argv[1:])
