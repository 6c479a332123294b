# Floorplan and scan targets, held to a placed database and the flow settings
#
# Run under openroad -python:
#   openroad -no_splash -exit -python scripts/check_floorplan.py LEVEL DATABASE [FLOW_DIR]
# LEVEL is tile or cluster. Prints one line per check and exits 1 on any miss.
import re
import sys
from pathlib import Path

import odb

# Targets
# Placed tile utilization, the placed scan netlist against the core, is the
# specification's 62% within two points, since the core is whole rows and
# sites. The clock tree and repair add to it later, on the final layout.
TILE_UTILIZATION = (60.0, 64.0)
TRACK_STEP_UM = 0.192
CHANNEL_MAX_UM = 8.0
TILE_CHAINS = 4
CLUSTER_CHAINS = 9
TILE_TOP_LAYER = "M6"
CLUSTER_TOP_LAYER = "M7"
CLUSTER_SIDES = {
    "north": [r"clk", r"rst_n", r"smp_.*"],
    "south": [r"beam_.*", r"scan_.*"],
    "east": [r"cfg_.*"],
}

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
    if not passed:
        failures.append(name)


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None:
        raise SystemExit(f"cannot read {path}")
    block = database.getChip().getBlock()
    return database, block


def edge_of(box, die, dbu):
    # A pin shape stands on an edge when it touches it and reaches at most
    # 2 um into the die.
    reach = 2 * dbu
    if box.xMax() == die.xMax() and box.xMin() >= die.xMax() - reach:
        return "east"
    if box.xMin() == die.xMin() and box.xMax() <= die.xMin() + reach:
        return "west"
    if box.yMax() == die.yMax() and box.yMin() >= die.yMax() - reach:
        return "north"
    if box.yMin() == die.yMin() and box.yMax() <= die.yMin() + reach:
        return "south"
    return "inside"


def inside(box, area):
    return area.xMin() <= box.xMin() and box.xMax() <= area.xMax() and area.yMin() <= box.yMin() and box.yMax() <= area.yMax()


def pin_boxes(term):
    return [box for pin in term.getBPins() for box in pin.getBoxes()]


def top_signal_layer(path, pattern):
    found = re.findall(pattern, Path(path).read_text())
    return found[-1] if found else None


def scan_ports(block, name):
    return sum(1 for term in block.getBTerms() if re.fullmatch(rf"{name}\[\d+\]", term.getName()))


def chain_step(net, depth=0):
    """The output that carries the chain on from net: a scan flop's QN, a
    lockup latch's Q or a hardened block's scan_out, looking through buffers."""
    buffers = []
    for iterm in net.getITerms():
        pin = iterm.getMTerm().getName()
        inst = iterm.getInst()
        master = inst.getMaster()
        if pin == "SI":
            return inst.findITerm("QN")
        if master.getName().startswith("DLL") and pin == "D":
            return inst.findITerm("Q")
        if master.isBlock() and pin.startswith("scan_in"):
            return inst.findITerm(pin.replace("scan_in", "scan_out"))
        if master.getName().startswith("BUF") and pin == "A":
            buffers.append(inst.findITerm("Y"))
    if depth < 40:
        for output in buffers:
            if output.getNet() is not None and (chain_step(output.getNet(), depth + 1) is not None
                                               or any(term.getName().startswith("scan_out") for term in output.getNet().getBTerms())):
                return chain_step(output.getNet(), depth + 1) or output
    return None


def chain_end(net, depth=0):
    """The scan_out port that net reaches, through buffers."""
    for term in net.getBTerms():
        if term.getName().startswith("scan_out"):
            return term.getName()
    if depth < 40:
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().getName().startswith("BUF") and iterm.getMTerm().getName() == "A":
                output = iterm.getInst().findITerm("Y").getNet()
                found = chain_end(output, depth + 1) if output is not None else None
                if found:
                    return found
    return None


def trace_chain(block, start):
    """Cells from port scan_in[i] to a scan_out port, through buffers, SI
    pins, lockup latches and the chains of hardened blocks. Returns (cells,
    end port); buffers are not counted."""
    net = block.findBTerm(start).getNet()
    cells = 0
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        step = chain_step(net)
        if step is None:
            return cells, chain_end(net)
        if step.getInst().getMaster().getName().startswith("BUF"):
            return cells, chain_end(step.getNet())
        cells += 1
        net = step.getNet()
    return cells, None


def check_chains(block, target):
    lengths = []
    broken = []
    for index in range(target):
        cells, end = trace_chain(block, f"scan_in[{index}]")
        lengths.append(cells)
        if end != f"scan_out[{index}]":
            broken.append(index)
    ports = scan_ports(block, "scan_in") == target and scan_ports(block, "scan_out") == target
    report("scan chains", ports and not broken and min(lengths) > 0,
           f"{target} chains traced from scan_in to scan_out, cells {lengths}, broken {broken}")


def on_track(block, layer, center):
    grid = block.findTrackGrid(layer)
    return grid is not None and center in grid.getGridY()


def check_tile(block, flow_dir):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # Utilization
    cell_area = 0
    for inst in block.getInsts():
        box = inst.getBBox()
        cell_area += box.getDX() * box.getDY()
    utilization = 100.0 * cell_area / (core.dx() * core.dy())
    low, high = TILE_UTILIZATION
    report("utilization", low <= utilization <= high, f"{utilization:.1f}% of the core (bounds {low} to {high})")

    # Rows
    rows = {row.getBBox().yMin() for row in block.getRows()}
    height = round(core.dy() / dbu / 0.27, 6)
    report("whole rows", height == int(height) and len(rows) == int(height), f"{len(rows)} rows, core {core.dy() / dbu:.3f} um high")

    # Pin side, layers and tracks
    wrong_side = []
    wrong_layer = []
    off_track = []
    supply_layers = set()
    signals = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    for term in block.getBTerms():
        if term not in signals:
            supply_layers |= {box.getTechLayer().getName() for box in pin_boxes(term)}
    for term in signals:
        boxes = pin_boxes(term)
        if not boxes:
            wrong_side.append(term.getName())
            continue
        for box in boxes:
            layer = box.getTechLayer()
            if edge_of(box, die, dbu) != "east":
                wrong_side.append(term.getName())
            if layer.getName() not in ("M4", "M6"):
                wrong_layer.append(term.getName())
            elif not on_track(block, layer, (box.yMin() + box.yMax()) // 2):
                off_track.append(term.getName())
    count = len(signals)
    report("supply pins", supply_layers == {"M6"}, f"supply pins on {sorted(supply_layers)} (target M6 straps)")
    report("pins east", not wrong_side, f"{count - len(wrong_side)} of {count} on the east edge {wrong_side[:4]}")
    report("pin layers", not wrong_layer, f"{count - len(wrong_layer)} of {count} on M4 or M6 {wrong_layer[:4]}")
    report("pins on track", not off_track, f"{count - len(off_track)} of {count} on their layer's tracks {off_track[:4]}")

    # Keep-outs: the ring port band along the east edge, and nothing outside the core
    regions = {region.getName(): region for region in block.getRegions()}
    band = regions.get("ring_port")
    if band is None:
        report("ring port band", False, "no ring_port region")
    else:
        boxes = list(band.getBoundaries())
        members = [inst for group in block.getGroups() if group.getName() == "ring_port" for inst in group.getInsts()
                   if inst.isPlaced()]
        outside = [inst.getName() for inst in members
                   if not any(box.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= box.xMax() for box in boxes)]
        touches_east = any(box.xMax() == core.xMax() for box in boxes)
        report("ring port band", touches_east and bool(members) and not outside,
               f"{len(members)} placed cells, {len(outside)} outside the band at the core's east edge")
    stray = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and not inside(inst.getBBox(), core)]
    report("cells in core", not stray, f"{len(stray)} placed cells outside the core {stray[:3]}")

    # Scan chains and routing layers
    check_chains(block, TILE_CHAINS)
    layer = top_signal_layer(Path(flow_dir) / "flow.mk", r"TOP_LAYER=(M\d)")
    report("routing layers", layer == TILE_TOP_LAYER, f"top signal layer {layer} in flow.mk (target {TILE_TOP_LAYER})")


def check_cluster(block, flow_dir):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    tiles = {}
    for inst in block.getInsts():
        found = re.fullmatch(r"u_tile_(\d+)", inst.getName())
        if found and inst.getMaster().isBlock():
            tiles[int(found.group(1))] = inst
    report("tiles", sorted(tiles) == list(range(16)), f"{len(tiles)} tile instances")
    if len(tiles) != 16:
        return

    # Orientation and columns
    wrong = [f"u_tile_{k}" for k, inst in tiles.items() if inst.getOrient() != ("R0" if k < 8 else "MY")]
    report("tile orientation", not wrong, f"left column R0, right column MY {wrong}")
    left_x = {tiles[k].getBBox().xMin() for k in range(8)}
    right_x = {tiles[k].getBBox().xMin() for k in range(8, 16)}
    columns = len(left_x) == 1 and len(right_x) == 1 and min(right_x) > max(left_x)
    report("tile columns", columns, "tiles 0 to 7 share the west column, 8 to 15 the east")

    # Order, pitch and channels
    left = [tiles[k].getBBox() for k in range(8)]
    right = [tiles[k].getBBox() for k in range(15, 7, -1)]
    ordered = all(a.yMin() > b.yMin() for column in (left, right) for a, b in zip(column, column[1:]))
    report("tile order", ordered, "tile 0 and tile 15 at the north end, 7 and 8 at the south")
    pitches = {a.yMin() - b.yMin() for column in (left, right) for a, b in zip(column, column[1:])}
    step = round(TRACK_STEP_UM * dbu)
    report("tile pitch", len(pitches) == 1 and all(p % step == 0 for p in pitches),
           f"pitch {sorted(p / dbu for p in pitches)} um, a multiple of {TRACK_STEP_UM} um")
    channels = [(a.yMin() - b.yMax()) / dbu for column in (left, right) for a, b in zip(column, column[1:])]
    report("channels", max(channels) <= CHANNEL_MAX_UM, f"widest channel {max(channels):.3f} um (at most {CHANNEL_MAX_UM})")
    # Channels carry no rows and no cells, so nothing can be placed there
    occupied = 0
    for column in (left, right):
        for a, b in zip(column, column[1:]):
            x_min, x_max, y_min, y_max = a.xMin(), a.xMax(), b.yMax(), a.yMin()
            overlaps = lambda box: box.xMin() < x_max and box.xMax() > x_min and box.yMin() < y_max and box.yMax() > y_min
            rows = [row for row in block.getRows() if overlaps(row.getBBox())]
            cells = [inst for inst in block.getInsts() if inst.isPlaced() and not inst.getMaster().isBlock() and overlaps(inst.getBBox())]
            if rows or cells:
                occupied += 1
    report("channel keep-outs", occupied == 0, f"{len(channels) - occupied} of {len(channels)} channels without rows or cells")

    # Pin sides
    wrong_side = []
    signals = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    for term in signals:
        want = next((side for side, patterns in CLUSTER_SIDES.items()
                     if any(re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", term.getName())) for pattern in patterns)), None)
        sides = {edge_of(box, die, dbu) for box in pin_boxes(term)}
        if want is None or sides != {want}:
            wrong_side.append(term.getName())
    count = len(signals)
    report("pin sides", not wrong_side, f"{count - len(wrong_side)} of {count} on their planned edge {wrong_side[:4]}")

    # Scan chains and routing layers
    check_chains(block, CLUSTER_CHAINS)
    layer = top_signal_layer(Path(flow_dir) / "cluster_place.tcl", r"set_routing_layers\s+.*-signal\s+\S+-(M\d)")
    report("routing layers", layer == CLUSTER_TOP_LAYER, f"top signal layer {layer} in cluster_place.tcl (target {CLUSTER_TOP_LAYER})")


def main(arguments):
    if len(arguments) not in (2, 3) or arguments[0] not in ("tile", "cluster"):
        raise SystemExit("usage: check_floorplan.py tile|cluster DATABASE [FLOW_DIR]")
    level, path = arguments[0], Path(arguments[1])
    flow_dir = arguments[2] if len(arguments) == 3 else "flow"
    if not path.is_file():
        raise SystemExit(f"no database {path}")
    database, block = load(path)
    if level == "tile":
        check_tile(block, flow_dir)
    else:
        check_cluster(block, flow_dir)
    print(f"floorplan check {level}: {'FAIL ' + ' '.join(failures) if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


main(sys.argv[1:])
