# Floorplan of the cluster, on OpenDB

import math
import os
import re

import odb
from openroad import Design, Tech

top = os.environ["DESIGN"]
out = os.environ["OUT"]
platform_dir = os.environ["PLATFORM_DIR"]

tech = Tech()
design = Design(tech)
tech.readLef(f"{platform_dir}/lef/asap7_tech_1x_201209.lef")
for flavor in ("L", "R", "SL"):
    tech.readLef(f"{platform_dir}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef")
tech.readLef(os.environ["TILE_LEF"])
design.readVerilog(f"{out}/1_synth.v")
design.link(top)

block = design.getBlock()
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def to_um(value):
    return value / dbu


def snap_up(value, step):
    return -(-value // step) * step


def report(text):
    print(f"[floorplan] {text}", flush=True)


# Tiles and the top's own cells

tiles = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        match = re.fullmatch(r"u_tile_(\d+)", inst.getName())
        if not match:
            raise SystemExit(f"unexpected block instance {inst.getName()}")
        tiles[int(match.group(1))] = inst
if sorted(tiles) != list(range(16)):
    raise SystemExit(f"expected u_tile_0 to u_tile_15, found {sorted(tiles)}")

tile_master = tiles[0].getMaster()
tile_width = tile_master.getWidth()
tile_height = tile_master.getHeight()

# Units of the north and south strips, the rest being spine logic
strip_units = {
    "north": ("u_reset", "u_ingest", "u_sequencer", "u_reg_port", "u_reg_core", "u_stop_16", "u_beam_adder"),
    "south": ("u_beam_output",),
}


def named_area(name):
    for area, prefixes in strip_units.items():
        if any(name.startswith(prefix + ".") or name.startswith(prefix + "/") for prefix in prefixes):
            return area
    if re.match(r"u_(stop|row)_\d+[./]", name):
        return "spine"
    return None


# Synthesis names the registers of the flattened units but not their gates,
# so a gate takes the area of most of its named neighbours, over nets of a
# small fanout, pass by pass.
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
area_of = {inst.getName(): named_area(inst.getName()) for inst in cells}
for _ in range(50):
    changed = 0
    for inst in cells:
        if area_of[inst.getName()] is not None:
            continue
        votes = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL" or net.getITermCount() > 32:
                continue
            for other in net.getITerms():
                label = area_of.get(other.getInst().getName())
                if label is not None:
                    votes[label] = votes.get(label, 0) + 1
        if votes:
            area_of[inst.getName()] = max(sorted(votes), key=votes.get)
            changed += 1
    if not changed:
        break

cell_area = {"north": 0, "south": 0, "spine": 0}
for inst in cells:
    master = inst.getMaster()
    cell_area[area_of[inst.getName()] or "spine"] += master.getWidth() * master.getHeight()
total_area = sum(cell_area.values())
report(f"top cells {len(cells)}, area {total_area / dbu / dbu:.1f} um2, "
       + ", ".join(f"{area} {value / dbu / dbu:.1f}" for area, value in cell_area.items()))

# Track step
# Tile pins sit on M4 and M6, so a tile offset that is a common multiple of
# both pitches keeps every pin of every copy on the top's tracks.
m4 = db_tech.findLayer("M4")
m5 = db_tech.findLayer("M5")
m6 = db_tech.findLayer("M6")
m7 = db_tech.findLayer("M7")
track_step = math.lcm(m4.getPitch(), m6.getPitch())
site = block.getDb().findMaster("TAPCELL_ASAP7_75t_R").getSite()
row_height = site.getHeight()

# Tile pitch and channels
# A channel of about 2 um between tiles in a column, never above 8 um.
channel_target = to_dbu(2.0)
channel_limit = to_dbu(8.0)
tile_pitch = snap_up(tile_height + channel_target, track_step)
channel = tile_pitch - tile_height
if channel > channel_limit:
    raise SystemExit(f"channel {to_um(channel)} um is over the 8 um limit")
column_height = 8 * tile_pitch - channel

# Keep-outs around the tiles
# The y halo covers half a channel from each side, so no row survives in a
# channel. The x halo leaves room for the via stacks off the tile pins.
halo_x = to_dbu(1.0)
halo_y = -(-channel // 2)

# Spine width
# By area, the spine logic at 55% over the column height. By routes, the
# vertical wires at any cut between two tile rows (both hops, the write bus,
# the beam bus and some control), on M5 and M7 tracks of which 60% are free
# of power and local wiring.
utilization = 0.55
spine_by_area = cell_area["spine"] / (utilization * column_height) + 2 * halo_x
ring_width = sum(1 for mterm in tile_master.getMTerms() if mterm.getName().startswith("ring_in"))
write_width = sum(1 for mterm in tile_master.getMTerms()
                  if mterm.getName().startswith("wr_") and mterm.getName() != "wr_en")
beam_width = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("beam_"))
vertical_wires = 2 * ring_width + write_width + beam_width + 16
tracks_per_dbu = 0.6 * (1 / m5.getPitch() + 1 / m7.getPitch())
spine_by_routes = vertical_wires / tracks_per_dbu
spine_width = snap_up(int(max(to_dbu(10.0), spine_by_area, spine_by_routes)), track_step)
report(f"spine by area {to_um(spine_by_area):.2f} um, by {vertical_wires} vertical wires "
       f"{to_um(spine_by_routes):.2f} um, chosen {to_um(spine_width):.3f} um")
die_width = 2 * tile_width + spine_width

# Strip heights
# Each strip holds its units at 55% across the die width. The north strip
# also takes the register port pins, two layers on the east edge, clear of
# the keep-out above the top tiles and half a micron from the corner.
cfg_pins = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("cfg_"))
pin_spacing = 2 * max(m4.getPitch(), m6.getPitch())
north_by_pins = -(-cfg_pins // 2) * pin_spacing + halo_y + to_dbu(1.0)
north_height = snap_up(int(max(to_dbu(6.0), cell_area["north"] / (utilization * die_width), north_by_pins)),
                       row_height)
south_height = snap_up(int(max(to_dbu(6.0), cell_area["south"] / (utilization * die_width))), row_height)

# Die
# The core stops one row short of the north and south edges, so that the
# outer rails and their vias lie inside the die.
core_margin = row_height
column_base = snap_up(core_margin + south_height + halo_y, track_step)
column_top = column_base + column_height
die_height = snap_up(column_top + halo_y + north_height + core_margin, row_height)
north_base = die_height - core_margin - north_height
report(f"tile {to_um(tile_width):.3f} x {to_um(tile_height):.3f} um, pitch {to_um(tile_pitch):.3f} um, "
       f"channel {to_um(channel):.3f} um")
report(f"die {to_um(die_width):.3f} x {to_um(die_height):.3f} um, south strip {to_um(south_height):.2f} um, "
       f"north strip {to_um(north_height):.2f} um, columns {to_um(column_base):.3f} to {to_um(column_top):.3f} um")

design.evalTclString(
    f"initialize_floorplan -site {site.getName()} "
    f"-die_area {{0 0 {to_um(die_width)} {to_um(die_height)}}} "
    f"-core_area {{0 {to_um(core_margin)} {to_um(die_width)} {to_um(die_height - core_margin)}}}")
design.evalTclString(f"source {platform_dir}/openRoad/make_tracks.tcl")

# Tile columns
# Left column R0 with tile 0 at the north end, right column MY with tile 8 at
# the south end, so the ring runs down the left of the spine and up the right.
spine_left = tile_width
spine_right = tile_width + spine_width
for index, inst in tiles.items():
    if index < 8:
        x = 0
        y = column_base + (7 - index) * tile_pitch
        orient = "R0"
    else:
        x = spine_right
        y = column_base + (index - 8) * tile_pitch
        orient = "MY"
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")

# Pin checks on the tiles
# Every signal pin must face the spine and sit on a top track of its layer.
track_sets = {}
for layer in (m4, m6):
    grid = block.findTrackGrid(layer)
    track_sets[layer.getName()] = set(grid.getGridY())
misplaced = []
for index, inst in tiles.items():
    box = inst.getBBox()
    facing = box.xMax() if index < 8 else box.xMin()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        layers = {geometry.getTechLayer().getName()
                  for mpin in iterm.getMTerm().getMPins() for geometry in mpin.getGeometry()}
        shape = iterm.getBBox()
        center = (shape.yMin() + shape.yMax()) // 2
        name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
        if len(layers) != 1 or center not in track_sets.get(layers.pop(), ()):
            misplaced.append(f"{name} is not on one layer on a top track")
        if facing not in (shape.xMin(), shape.xMax()):
            misplaced.append(f"{name} is not on the spine edge")
if misplaced:
    raise SystemExit("tile pins misplaced:\n" + "\n".join(misplaced[:20]))
report("all tile signal pins face the spine on top tracks")

# Rows, taps and end caps
design.evalTclString(
    f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R "
    f"-halo_width_x {to_um(halo_x)} -halo_width_y {to_um(halo_y)}")

# Stop regions
# Stop k keeps to the spine half beside tile k, centred on the span of the
# tile's ring pins and tall enough to hold the stop at 35%, which leaves
# room for the placer's padding and the buffers of repair. The detailed
# placer keeps every other cell out of the regions, so a lane of 2 um along
# the spine centre stays open for the control rows, the buses and the
# repair and clock buffers. Stop 16 sits at the north end of the spine,
# just above the regions of stops 15 and 0.
spine_center = (spine_left + spine_right) // 2
lane = to_dbu(2.0)


def ring_pin_span(inst):
    low = None
    high = None
    for iterm in inst.getITerms():
        if not iterm.getMTerm().getName().startswith("ring_"):
            continue
        box = iterm.getBBox()
        low = box.yMin() if low is None else min(low, box.yMin())
        high = box.yMax() if high is None else max(high, box.yMax())
    return low, high


stop_cells = {}
for inst in block.getInsts():
    match = re.match(r"u_stop_(\d+)[./]", inst.getName())
    if match:
        stop_cells.setdefault(int(match.group(1)), []).append(inst)
if sorted(stop_cells) != list(range(17)):
    raise SystemExit(f"expected cells of u_stop_0 to u_stop_16, found stops {sorted(stop_cells)}")

stop_utilization = 0.35
north_end = 0
for index, members in sorted(stop_cells.items()):
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in members)
    if index < 16:
        tile_box = tiles[index].getBBox()
        if index < 8:
            x0, x1 = spine_left + halo_x, spine_center - lane // 2
        else:
            x0, x1 = spine_center + lane // 2, spine_right - halo_x
        low, high = ring_pin_span(tiles[index])
        height = max(high - low + to_dbu(4.0), math.ceil(area / (stop_utilization * (x1 - x0))))
        middle = (low + high) // 2
        low = max(middle - height // 2, tile_box.yMin() - halo_y)
        high = min(low + height, tile_box.yMax() + halo_y)
        if index in (0, 15):
            north_end = max(north_end, high)
    else:
        x0, x1 = spine_left + halo_x, spine_right - halo_x
        low = north_end
        high = low + max(to_dbu(4.0), math.ceil(area / (stop_utilization * (x1 - x0))))
    capacity = (x1 - x0) * (high - low)
    if area > stop_utilization * capacity:
        raise SystemExit(f"stop {index} needs {to_um(to_um(area)):.1f} um2, over 35% of its region")
    region = odb.dbRegion_create(block, f"stop_{index}")
    odb.dbBox_create(region, x0, low, x1, high)
    group = odb.dbGroup_create(region, f"stop_{index}")
    for inst in members:
        group.addInst(inst)
report(f"{sum(len(members) for members in stop_cells.values())} stop cells in 17 regions")

# Beam output region
# The output FIFO and register belong in the south strip under the spine,
# next to the beam pins, because beam_ready reaches the FIFO read and the
# output register's load enable without a register. The two spine registers
# stay free to spread along the spine.
fifo_cells = [inst for inst in block.getInsts()
              if re.match(r"u_beam_output\.(?!spine)", inst.getName())]
fifo_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in fifo_cells)
south_top = column_base - halo_y
fifo_width = math.ceil(fifo_area / (stop_utilization * (south_top - core_margin)))
region = odb.dbRegion_create(block, "beam_output")
odb.dbBox_create(region, max(0, spine_center - fifo_width // 2), core_margin,
                 min(die_width, spine_center + fifo_width // 2), south_top)
group = odb.dbGroup_create(region, "beam_output")
for inst in fifo_cells:
    group.addInst(inst)
report(f"{len(fifo_cells)} beam output cells in a region {to_um(fifo_width):.1f} um wide")

# Pins
# North edge: clock, reset and sample ingest over the spine, on M5. South
# edge: beam output over the spine, with the scan chains of the left column
# (and the configuration chain) to its west and those of the right column to
# its east, on M5. East edge: register port pins on M4 and M6 alternately,
# within the north strip.


def bus_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
north = []
south_west = []
south_beam = []
south_east = []
east = []
for name in sorted(bterms, key=bus_order):
    if name in ("clk", "rst_n") or name.startswith("smp_"):
        north.append(name)
    elif name.startswith("beam_"):
        south_beam.append(name)
    elif name.startswith("scan_"):
        chain = bus_order(name)[1]
        (south_east if 4 <= chain < 8 else south_west).append(name)
    elif name.startswith("cfg_"):
        east.append(name)
    else:
        raise SystemExit(f"port {name} has no edge")

pin_depth = to_dbu(0.24)


def make_pin(name, layer, x0, y0, x1, y1):
    bpin = odb.dbBPin_create(bterms[name])
    odb.dbBox_create(bpin, layer, x0, y0, x1, y1)
    bpin.setPlacementStatus("FIRM")


def vertical_pins(names, layer, first_track, step, edge):
    grid = block.findTrackGrid(layer)
    columns = grid.getGridX()
    half = layer.getWidth() // 2
    for offset, name in enumerate(names):
        x = columns[first_track + offset * step]
        if edge == "north":
            make_pin(name, layer, x - half, die_height - pin_depth, x + half, die_height)
        else:
            make_pin(name, layer, x - half, 0, x + half, pin_depth)


def nearest_track(layer, x):
    columns = block.findTrackGrid(layer).getGridX()
    return min(range(len(columns)), key=lambda index: abs(columns[index] - x))


# Pins on the north and south edges are eight M5 tracks apart.
step = 8
center_track = nearest_track(m5, spine_center)
north.remove("clk")
north.remove("rst_n")
vertical_pins(north + ["clk", "rst_n"], m5, center_track - step * len(north), step, "north")
beam_first = center_track - step * (len(south_beam) // 2)
vertical_pins(south_beam, m5, beam_first, step, "south")
vertical_pins(south_west, m5, beam_first - step * (len(south_west) + 1), step, "south")
vertical_pins(south_east, m5, beam_first + step * (len(south_beam) + 1), step, "south")

# East edge pins on every second track of each layer, from the north corner down.
east_rows = []
for layer in (m4, m6):
    rows = block.findTrackGrid(layer).getGridY()
    rows = [y for y in rows[::2] if north_base + halo_y < y < die_height - to_dbu(0.5)]
    east_rows.append((layer, sorted(rows, reverse=True)))
for offset, name in enumerate(east):
    layer, rows = east_rows[offset % 2]
    if offset // 2 >= len(rows):
        raise SystemExit("the north strip is too short for the register port pins")
    y = rows[offset // 2]
    half = layer.getWidth() // 2
    make_pin(name, layer, die_width - pin_depth, y - half, die_width, y + half)
report(f"pins: {len(north) + 2} north, {len(south_west) + len(south_beam) + len(south_east)} south, "
       f"{len(east)} east")

design.writeDb(f"{out}/2_floorplan.odb")
