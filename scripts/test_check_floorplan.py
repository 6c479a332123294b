# The floorplan check must fail on a tile with one pin moved to the west edge
#   python3 scripts/test_check_floorplan.py GOOD_DATABASE WORK_DIR
import subprocess
import sys
from pathlib import Path

BREAK_PIN = """
import sys
import odb
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
term = block.findBTerm("ring_in[0]")
pin = list(term.getBPins())[0]
box = list(pin.getBoxes())[0]
layer = box.getTechLayer()
width = box.xMax() - box.xMin()
y_min = box.yMin()
y_max = box.yMax()
odb.dbBPin.destroy(pin)
pin = odb.dbBPin.create(term)
odb.dbBox.create(pin, layer, die.xMin(), y_min, die.xMin() + width, y_max)
pin.setPlacementStatus("FIRM")
odb.write_db(database, sys.argv[2])
"""


def openroad_python(script, *arguments):
    command = ["openroad", "-no_splash", "-exit", "-python", str(script), *map(str, arguments)]
    return subprocess.run(command, capture_output=True, text=True)


def main(good, work):
    work.mkdir(parents=True, exist_ok=True)
    breaker = work / "break_pin.py"
    breaker.write_text(BREAK_PIN)
    bad = work / "west_pin.odb"
    made = openroad_python(breaker, good, bad)
    if made.returncode != 0 or not bad.is_file():
        print(made.stdout + made.stderr)
        raise SystemExit("could not write the broken database")

    checked = openroad_python("scripts/check_floorplan.py", "tile", bad)
    caught = checked.returncode == 1 and "FAIL  pins east" in checked.stdout
    print(checked.stdout)
    print(f"{1 if caught else 0} passed, {0 if caught else 1} failed: the check {'fails' if caught else 'does not fail'} on a west-edge pin")
    sys.exit(0 if caught else 1)


if len(sys.argv) != 3:
    raise SystemExit("usage: test_check_floorplan.py GOOD_DATABASE WORK_DIR")
main(Path(sys.argv[1]), Path(sys.argv[2]))
