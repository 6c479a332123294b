# Tile pins on the east edge, in stop-register bit order
import os
import re

import odb

out = os.environ["OUT"]
database = odb.dbDatabase.create()
odb.read_db(database, f"{out}/2_1_floorplan.odb")
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()


def bit_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def group(pattern):
    """Ports whose names match pattern, in bit order."""
    names = [term.getName() for term in block.getBTerms() if re.fullmatch(pattern, term.getName())]
    if not names:
        raise SystemExit(f"no port matches {pattern}")
    return sorted(names, key=bit_of)


def interleave(first, second):
    return [name for pair in zip(first, second) for name in pair]


# Pin order from south to north
# Bit i of ring_in and ring_out lie side by side, as bit i of the stop
# register beside them. The clock, reset and control pins sit between bits
# 39 and 40, so that the clock enters at the middle of the edge.
ring_in = group(r"ring_in\[\d+\]")
ring_out = group(r"ring_out\[\d+\]")
groups = [
    interleave(group(r"scan_in\[\d+\]"), group(r"scan_out\[\d+\]")) + ["scan_en"],
    ["wr_en", "wr_target"] + group(r"wr_addr\[\d+\]") + group(r"wr_lane\[\d+\]") + group(r"wr_data\[\d+\]"),
    interleave(ring_in[:40], ring_out[:40]),
    ["ring_inject", "ctl_stall", "clk", "ctl_start", "rst_n"],
    interleave(ring_in[40:], ring_out[40:]),
]

placed = [name for names in groups for name in names]
missing = sorted({term.getName() for term in block.getBTerms()} - set(placed))
if missing:
    raise SystemExit(f"ports without a place: {' '.join(missing)}")

# Slots
# One slot is 0.192 um, a whole number of M4 (0.048 um) and M6 (0.064 um)
# tracks, and the layers alternate from slot to slot. Each group starts on
# an even slot after a free one, so that ring_in takes M4 and ring_out M6.
slot_pitch = round(0.192 * dbu)
slots = []
index = 0
for names in groups:
    index += index % 2
    for name in names:
        slots.append((name, index))
        index += 1
    index += 1
span = (index - 1) * slot_pitch

die = block.getDieArea()
if span > die.dy():
    raise SystemExit(f"{len(placed)} pins need {span / dbu:.2f} um of the {die.dy() / dbu:.2f} um edge")
first_slot = die.yMin() + (die.dy() - span) // 2

layers = [tech.findLayer("M4"), tech.findLayer("M6")]
track_ys = {layer.getName(): block.findTrackGrid(layer).getGridY() for layer in layers}
pin_length = round(0.24 * dbu)

# Pins on track
for name, slot in slots:
    layer = layers[slot % 2]
    nominal = first_slot + slot * slot_pitch
    center = min(track_ys[layer.getName()], key=lambda y: abs(y - nominal))
    half_width = layer.getWidth() // 2
    pin = odb.dbBPin.create(block.findBTerm(name))
    odb.dbBox.create(pin, layer, die.xMax() - pin_length, center - half_width, die.xMax(), center + half_width)
    pin.setPlacementStatus("FIRM")

print(f"Placed {len(slots)} pins on the east edge over {span / dbu:.3f} um, "
      f"from y = {first_slot / dbu:.3f} um")
odb.write_db(database, f"{out}/2_floorplan.odb")
