# The cluster floorplan check must fail on a cluster whose tile 1 sits 10 um
# lower, which opens the channel below tile 0 to about 12 um
#   python3 scripts/test_check_channels.py GOOD_DATABASE WORK_DIR
import subprocess
import sys
from pathlib import Path

MOVE_TILE = """
import sys
import odb
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
tile = block.findInst("u_tile_1")
x, y = tile.getLocation()
tile.setPlacementStatus("PLACED")
tile.setLocation(x, y - 10 * block.getDbUnitsPerMicron())
odb.write_db(database, sys.argv[2])
"""


def openroad_python(script, *arguments):
    command = ["openroad", "-no_splash", "-threads", "2", "-exit", "-python", str(script), *map(str, arguments)]
    return subprocess.run(command, capture_output=True, text=True)


def main(good, work):
    work.mkdir(parents=True, exist_ok=True)
    mover = work / "move_tile.py"
    mover.write_text(MOVE_TILE)
    bad = work / "wide_channel.odb"
    made = openroad_python(mover, good, bad)
    if made.returncode != 0 or not bad.is_file():
        print(made.stdout + made.stderr)
        raise SystemExit("could not write the cluster with the moved tile")

    checked = openroad_python("scripts/check_floorplan.py", "cluster", bad)
    lines = [line for line in checked.stdout.splitlines() if line.startswith(("PASS", "FAIL", "floorplan"))]
    print("\n".join(lines))
    caught = checked.returncode == 1 and any(line.startswith("FAIL  channels ") for line in lines)
    print(f"{1 if caught else 0} passed, {0 if caught else 1} failed: the check "
          f"{'fails' if caught else 'does not fail'} on a 12 um channel")
    sys.exit(0 if caught else 1)


if len(sys.argv) != 3:
    raise SystemExit("usage: test_check_channels.py GOOD_DATABASE WORK_DIR")
main(Path(sys.argv[1]), Path(sys.argv[2]))
