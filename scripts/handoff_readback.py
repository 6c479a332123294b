# Hand-off views of one level read back in fresh tool sessions
#   $PYTHON_EXE scripts/handoff_readback.py HANDOFF_DIR LEVEL REPORT [--block NAME] [--pins]
import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "scan_shift")
EDGES = ("N", "E", "S", "W", "top")
PIN_ORDER_COLUMNS = ["edge", "position", "pin", "direction", "use", "layer", "axis", "offset_um", "width_um",
                     "length_um"]
SHOWN = 8

parser = argparse.ArgumentParser()
parser.add_argument("handoff", type=Path)
parser.add_argument("level")
parser.add_argument("report", type=Path)
parser.add_argument("--block", help="hardened block placed in the level, whose views are in the same folder")
parser.add_argument("--pins", action="store_true", help="the level's pin order is one of its views")
parser.add_argument("--platform", type=Path, default=Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")))
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--timeout", type=int, default=3600, help="seconds for one OpenSTA session")
arguments = parser.parse_args()
level = arguments.level
folder = arguments.handoff

lines = []
failures = []


def say(text):
    print(text)
    lines.append(text)


def check(name, passed, detail):
    say(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
    if not passed:
        failures.append(name)


def listed(items):
    items = sorted(items)
    shown = " ".join(str(item) for item in items[:SHOWN])
    return shown + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def finish():
    say(f"handoff readback {level}: {'FAIL, ' + ' '.join(dict.fromkeys(failures)) if failures else 'PASS'}")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


# Views
views = {
    "gds": folder / f"{level}.gds",
    "lef": folder / f"{level}.lef",
    "netlist": folder / f"{level}.v",
    "spef": folder / f"{level}.spef",
}
for corner in CORNERS:
    views[f"liberty {corner}"] = folder / f"{level}_{corner}.lib"
for mode in MODES:
    for corner in CORNERS:
        views[f"sdc {mode} {corner}"] = folder / f"{level}.{mode}.{corner}.sdc"
if arguments.pins:
    views["pin order"] = folder / f"{level}_pins.csv"
if arguments.block:
    views["block lef"] = folder / f"{arguments.block}.lef"
    views["block gds"] = folder / f"{arguments.block}.gds"
    for corner in CORNERS:
        views[f"block liberty {corner}"] = folder / f"{arguments.block}_{corner}.lib"
technology_path = arguments.platform / "KLayout" / "asap7.lyt"
tech_lef = arguments.platform / "lef" / "asap7_tech_1x_201209.lef"

say(f"Hand-off views of {level} in {folder}")
missing = [f"{name} ({path})" for name, path in views.items() if not path.is_file() or path.stat().st_size == 0]
for path in (technology_path, tech_lef):
    if not path.is_file():
        missing.append(str(path))
check("views", not missing, f"{len(views)} files present" if not missing else f"missing or empty: {', '.join(missing)}")
if missing:
    finish()
for name, path in views.items():
    say(f"      {name:<22} {path} ({path.stat().st_size:,} bytes)")

# Kit layer map
# Pins, labels and obstructions take the datatypes of the kit's LEF and DEF
# reader settings, so that LEF and GDS meet on the same layers.
technology = db.Technology()
technology.load(str(technology_path))
options = technology.load_layout_options
lefdef = options.lefdef_config
mapped = {}
for name, purpose, number, datatype in re.findall(r"^(\w+?)(\.PIN|\.LABEL|\.OBS)? : (\d+)/(\d+)$",
                                                   lefdef.layer_map.to_string(), re.M):
    mapped[name + purpose] = db.LayerInfo(int(number), int(datatype))
metals = {name: info for name, info in mapped.items() if re.fullmatch(r"M\d", name)}
if not metals or "DIEAREA" not in mapped:
    check("layer map", False, f"no metal or DIEAREA layers in the layer map of {technology_path}")
    finish()
outline_layer = mapped["DIEAREA"]


def purpose_of(metal, purpose, datatype):
    return mapped.get(f"{metal}.{purpose}", db.LayerInfo(metals[metal].layer, datatype))


pin_layers = {name: purpose_of(name, "PIN", lefdef.pins_datatype) for name in metals}
label_layers = {name: purpose_of(name, "LABEL", lefdef.labels_datatype) for name in metals}
obstruction_layers = {name: purpose_of(name, "OBS", lefdef.obstructions_datatype) for name in metals}


def shapes_of(cell, layout, info):
    index = layout.find_layer(info)
    return [] if index is None else list(cell.shapes(index).each())


def outline(cell, layout):
    boxes = [shape.box for shape in shapes_of(cell, layout, outline_layer) if shape.is_box()]
    return boxes[0] if len(boxes) == 1 else None


def region_text(region):
    boxes = [polygon.bbox().to_dtype(gds.dbu) for polygon in region.each()]
    return " ".join(f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f}) um" for box in boxes[:2]) \
        + (" ..." if len(boxes) > 2 else "")


# Layout
gds = db.Layout()
gds.read(str(views["gds"]))
tops = [cell.name for cell in gds.top_cells()]
check("gds top cell", tops == [level], f"top cells {' '.join(tops)}")
if tops != [level]:
    finish()
gds_top = gds.cell(level)
empty = [cell.name for cell in gds.each_cell() if cell.is_empty()]
check("gds cells", not empty, f"{gds.cells()} cells, dbu {gds.dbu:g} um"
      + (f", without layout: {listed(empty)}" if empty else ", none empty"))

# Abstract, read with the pin names as shape properties
lefdef.lef_files = [str(tech_lef)]
lefdef.produce_obstructions = True
lefdef.pin_property_name = 1
lef = db.Layout()
lef.read(str(views["lef"]), options)
lef_top = lef.cell(level)
check("lef macro", lef_top is not None, f"macros {' '.join(cell.name for cell in lef.each_cell())}")
if lef_top is None:
    finish()
lef_text = views["lef"].read_text()

# Outline
gds_outline = outline(gds_top, gds)
lef_outline = outline(lef_top, lef)
if gds_outline is None or lef_outline is None:
    check("outline", False, f"no single outline box on {outline_layer} (GDS {gds_outline}, LEF {lef_outline})")
else:
    lef_outline = lef_outline.transformed(db.CplxTrans(lef.dbu / gds.dbu)).to_itype()
    check("outline", gds_outline == lef_outline,
          f"GDS {gds_outline.width() * gds.dbu:.3f} x {gds_outline.height() * gds.dbu:.3f} um, "
          f"LEF {lef_outline.width() * gds.dbu:.3f} x {lef_outline.height() * gds.dbu:.3f} um")


# Pin shapes by name and layer, in GDS units
def lef_pins():
    pins = {}
    unnamed = 0
    for name in metals:
        for shape in shapes_of(lef_top, lef, pin_layers[name]):
            pin = shape.property(1)
            if pin is None:
                unnamed += 1
                continue
            polygon = shape.polygon.transformed(db.CplxTrans(lef.dbu / gds.dbu)).to_itype()
            pins.setdefault(str(pin), {}).setdefault(name, db.Region()).insert(polygon)
    return pins, unnamed


# The GDS carries the pin name as a label on one shape of each pin and the
# net name as a property on every pin shape. A pin takes the shapes of the
# net under its label.
def gds_pins():
    nets = {}
    for name in metals:
        for shape in shapes_of(gds_top, gds, pin_layers[name]):
            nets.setdefault(str(shape.property(1)), []).append((name, shape.polygon))
    pins = {}
    pin_nets = {}
    problems = []
    for name in metals:
        for shape in shapes_of(gds_top, gds, label_layers[name]):
            if not shape.is_text():
                continue
            point = shape.text.trans.disp
            under = {net for net, polygons in nets.items()
                     for layer, polygon in polygons if layer == name and polygon.inside(db.Point(point.x, point.y))}
            if len(under) != 1:
                problems.append(f"label {shape.text_string} on {name} lies on {len(under)} nets")
                continue
            pin_nets[shape.text_string] = under.pop()
    owners = {}
    for pin, net in pin_nets.items():
        owners.setdefault(net, []).append(pin)
    for net, polygons in nets.items():
        if net not in owners:
            problems.append(f"{len(polygons)} pin shapes of net {net} have no label")
            continue
        if len(owners[net]) > 1:
            problems.append(f"net {net} has the pins {' '.join(owners[net])}")
            continue
        for layer, polygon in polygons:
            pins.setdefault(owners[net][0], {}).setdefault(layer, db.Region()).insert(polygon)
    return pins, problems


lef_by_pin, unnamed = lef_pins()
gds_by_pin, problems = gds_pins()
lef_shapes = sum(region.count() for layers in lef_by_pin.values() for region in layers.values())
gds_shapes = sum(region.count() for layers in gds_by_pin.values() for region in layers.values())
check("gds pins", not problems, f"{len(gds_by_pin)} pins, {gds_shapes} shapes"
      + (f", {len(problems)} problems: {'; '.join(problems[:SHOWN])}" if problems else ""))
check("lef pins", not unnamed, f"{len(lef_by_pin)} pins, {lef_shapes} shapes"
      + (f", {unnamed} shapes without a pin name" if unnamed else ""))

only_lef = set(lef_by_pin) - set(gds_by_pin)
only_gds = set(gds_by_pin) - set(lef_by_pin)
check("pin names", not only_lef and not only_gds,
      f"{len(set(lef_by_pin) & set(gds_by_pin))} in both"
      + (f", only in the LEF: {listed(only_lef)}" if only_lef else "")
      + (f", only in the GDS: {listed(only_gds)}" if only_gds else ""))
layer_misses = []
shape_misses = []
for pin in sorted(set(lef_by_pin) & set(gds_by_pin)):
    if set(lef_by_pin[pin]) != set(gds_by_pin[pin]):
        layer_misses.append(f"{pin} (LEF {'/'.join(sorted(lef_by_pin[pin]))}, GDS {'/'.join(sorted(gds_by_pin[pin]))})")
        continue
    for layer in lef_by_pin[pin]:
        difference = lef_by_pin[pin][layer] ^ gds_by_pin[pin][layer]
        if not difference.is_empty():
            shape_misses.append(f"{pin} on {layer} at {region_text(difference)}")
check("pin layers", not layer_misses, "every pin on the same layers" if not layer_misses else listed(layer_misses))
check("pin shapes", not shape_misses, "every pin shape the same" if not shape_misses else listed(shape_misses))

# Pin attributes of the abstract, for the netlist and timing views
lef_attributes = {}
for found in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", lef_text, re.M | re.S):
    direction = re.search(r"\bDIRECTION\s+(\w+)", found.group(2))
    use = re.search(r"\bUSE\s+(\w+)", found.group(2))
    lef_attributes[found.group(1)] = ((direction.group(1) if direction else "INPUT").lower(),
                                      (use.group(1) if use else "SIGNAL").lower())
supply_pins = {pin for pin, (direction, use) in lef_attributes.items() if use in ("power", "ground")}
signal_pins = {pin: direction for pin, (direction, use) in lef_attributes.items() if use not in ("power", "ground")}
check("lef supply pins", bool(supply_pins) and supply_pins <= set(lef_by_pin),
      f"{' '.join(sorted(supply_pins)) or 'none'} on "
      + " ".join(sorted({layer for pin in supply_pins for layer in lef_by_pin.get(pin, {})})))

# Obstructions
# Every metal layer that the layout uses anywhere, its blocks included, must
# be covered by obstructions or pins of the abstract.
used = []
uncovered = []
obstructed = []
for name in sorted(metals, key=lambda name: int(name[1:])):
    covered = db.Region()
    for shape in shapes_of(lef_top, lef, obstruction_layers[name]):
        covered.insert(shape.polygon.transformed(db.CplxTrans(lef.dbu / gds.dbu)).to_itype())
    if not covered.is_empty():
        obstructed.append(name)
    index = gds.find_layer(metals[name])
    if index is None or gds_top.bbox_per_layer(index).empty():
        continue
    used.append(name)
    for layers in lef_by_pin.values():
        if name in layers:
            covered += layers[name]
    left = db.Region(gds_top.bbox_per_layer(index)) - covered
    if not left.is_empty():
        uncovered.append(f"{name} at {region_text(left)}")
check("obstructions", bool(used) and not uncovered,
      f"layout uses {' '.join(used)}, LEF obstructs {' '.join(obstructed) or 'nothing'}"
      + (f", uncovered: {listed(uncovered)}" if uncovered else ""))

# Block inside the level
# The block's cell in the level's GDS must be the block's own GDS, shape for
# shape on every layer of its top cell, and its outline the block's LEF.
block_instances = None
if arguments.block:
    block_cell = gds.cell(arguments.block)
    if block_cell is None:
        check("block gds", False, f"{views['gds']} has no cell {arguments.block}")
    else:
        block_instances = sum(instance.cell_inst.size() for instance in gds_top.each_inst()
                              if instance.cell_index == block_cell.cell_index())
        block_gds = db.Layout()
        block_gds.read(str(views["block gds"]))
        block_own = block_gds.cell(arguments.block)
        differing = []
        if block_own is None:
            differing.append(f"{views['block gds']} has no cell {arguments.block}")
        else:
            infos = {str(layout.get_info(index)): layout.get_info(index)
                     for layout in (gds, block_gds) for index in layout.layer_indexes()}
            for info in infos.values():
                merged = len(shapes_of(block_cell, gds, info))
                own = len(shapes_of(block_own, block_gds, info))
                if merged != own:
                    differing.append(f"{info} {merged} against {own}")
            if block_cell.child_instances() != block_own.child_instances():
                differing.append(f"{block_cell.child_instances()} instances against {block_own.child_instances()}")
        block_lef = db.Layout()
        block_lef.read(str(views["block lef"]), options)
        block_macro = block_lef.cell(arguments.block)
        block_outline = outline(block_macro, block_lef) if block_macro else None
        merged_outline = outline(block_cell, gds)
        if block_outline is None or merged_outline is None:
            differing.append("no outline in the block's LEF or in its cell")
        elif block_outline.transformed(db.CplxTrans(block_lef.dbu / gds.dbu)).to_itype() != merged_outline:
            differing.append(f"outline {merged_outline} against the LEF's {block_outline}")
        check("block gds", not differing, f"{block_instances} instances of {arguments.block}, "
              + ("its cell matches its own GDS and LEF" if not differing else "; ".join(differing[:SHOWN])))

# Pin order
if arguments.pins:
    order_lines = views["pin order"].read_text().splitlines()
    problems = []
    if not order_lines or not order_lines[0].startswith("#") or "generated by flow/pin_order.py" not in order_lines[0]:
        problems.append("the first line does not name its generator")
    rows = list(csv.reader(order_lines[1:]))
    if not rows or rows[0] != PIN_ORDER_COLUMNS:
        problems.append(f"the columns are {rows[0] if rows else 'missing'}")
        rows = []
    if gds_outline is None:
        problems.append("no outline to measure offsets from")
        rows = []
    seen = set()
    positions = {}
    previous = {}
    counts = {}
    for number, row in enumerate(rows[1:], start=3):
        if len(row) != len(PIN_ORDER_COLUMNS):
            problems.append(f"line {number} has {len(row)} fields")
            continue
        entry = dict(zip(PIN_ORDER_COLUMNS, row))
        try:
            position = int(entry["position"])
            offset, width = float(entry["offset_um"]), float(entry["width_um"])
        except ValueError:
            problems.append(f"line {number} does not parse")
            continue
        edge, pin, layer = entry["edge"], entry["pin"], entry["layer"]
        if edge not in EDGES or entry["axis"] not in ("x", "y"):
            problems.append(f"line {number} has edge {edge} and axis {entry['axis']}")
            continue
        counts[edge] = counts.get(edge, 0) + 1
        if position != positions.get(edge, 0) + 1:
            problems.append(f"line {number} is position {position} on {edge}")
        positions[edge] = position
        if edge in ("N", "S", "E", "W"):
            along = -offset if edge in ("E", "W") else offset
            if edge in previous and along < previous[edge]:
                problems.append(f"{pin} on {edge} is out of order")
            previous[edge] = along
        region = lef_by_pin.get(pin, {}).get(layer)
        if region is None:
            problems.append(f"{pin} on {layer} is no pin of the LEF")
            continue
        matched = False
        for polygon in region.each():
            box = polygon.bbox()
            low, high = (box.left, box.right) if entry["axis"] == "x" else (box.bottom, box.top)
            origin = gds_outline.left if entry["axis"] == "x" else gds_outline.bottom
            centre = ((low + high) / 2 - origin) * gds.dbu
            if abs(centre - offset) <= 0.001 and abs((high - low) * gds.dbu - width) <= 0.001:
                matched = True
                break
        if not matched:
            problems.append(f"{pin} on {layer} at {offset} um matches no LEF shape")
        seen.add(pin)
    unlisted = set(lef_by_pin) - seen
    if unlisted:
        problems.append(f"LEF pins not in the order: {listed(unlisted)}")
    check("pin order", not problems, f"{sum(counts.values())} rows ("
          + ", ".join(f"{edge} {counts[edge]}" for edge in EDGES if edge in counts) + ")"
          + (f", {len(problems)} problems: {'; '.join(problems[:SHOWN])}" if problems else ""))

# Timing views, one OpenSTA session a corner and mode
# Each session reads the kit's cells, the blocks' timing views, the netlist,
# the parasitics and the mode's SDC, and the func session also the level's
# own timing view. The slack is a figure of the read-back. Sign-off judges it.
script = Path(__file__).with_name("handoff_readback.tcl")
sessions = {}
work = arguments.report.with_name(f"{arguments.report.stem}_sta")
work.mkdir(parents=True, exist_ok=True)
for corner in CORNERS:
    for mode in MODES:
        environment = dict(os.environ, READBACK_LEVEL=level, READBACK_CORNER=corner,
                           READBACK_NETLIST=str(views["netlist"]), READBACK_SPEF=str(views["spef"]),
                           READBACK_SDC=str(views[f"sdc {mode} {corner}"]), PLATFORM_DIR=str(arguments.platform))
        if mode == "func":
            environment["READBACK_LIBERTY"] = str(views[f"liberty {corner}"])
        if arguments.block:
            environment["READBACK_BLOCK_LIBERTY"] = str(views[f"block liberty {corner}"])
        log = work / f"{corner}_{mode}.log"
        command = ["sta", "-no_splash", "-threads", str(arguments.threads), "-exit", str(script)]
        try:
            run = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=arguments.timeout)
            output, status = run.stdout + run.stderr, run.returncode
        except subprocess.TimeoutExpired:
            output, status = "", f"a time-out after {arguments.timeout} s"
        except FileNotFoundError as error:
            output, status = str(error), "no sta to run"
        log.write_text(output)
        facts = {"ports": {}, "liberty": {}, "slack": {}, "blocks": {}, "warnings": [], "errors": [], "notes": [],
                 "other": []}
        for line in output.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] != "readback" or len(words) < 2:
                facts["other"].append(line)
            elif words[1] == "netlist_port" and len(words) == 4:
                facts["ports"][words[2]] = words[3]
            elif words[1] == "liberty_pin" and len(words) == 4:
                facts["liberty"][words[2]] = words[3]
            elif words[1] == "slack" and len(words) == 5:
                facts["slack"][(words[2], words[3])] = words[4]
            elif words[1] == "block_instances" and len(words) == 4:
                facts["blocks"][words[2]] = int(words[3])
            elif words[1] == "warning":
                facts["warnings"].append(" ".join(words[2:]))
            elif words[1] == "black_box" and len(words) == 3:
                facts["warnings"].append(f"no timing view or module for {words[2]}")
            elif words[1] == "unannotated_load" and len(words) == 3:
                facts["warnings"].append(f"no parasitics on the loaded net of {words[2]}")
            elif words[1] == "error":
                facts["errors"].append(" ".join(words[2:]))
            elif words[1] == "cells" and len(words) == 3:
                facts["cells"] = int(words[2])
            elif words[1] == "unannotated_drivers" and len(words) == 5:
                facts["unannotated"] = (int(words[2]), int(words[4]))
            elif words[1] == "no_common_period" and len(words) == 4:
                facts["notes"].append(f"no common period of {words[2]} and {words[3]}")
            elif words[1] == "clocks":
                facts["clocks"] = words[2:]
            elif words[1] == "done" and len(words) == 2:
                facts["done"] = True
            else:
                facts["other"].append(line)
        problems = facts["errors"] + facts["warnings"] + [f"unparsed: {line}" for line in facts["other"]]
        if status != 0:
            problems.insert(0, f"sta ended with {status}")
        if not facts.get("done"):
            problems.append("the session did not finish")
        missing_slack = [f"{check_name} {side}" for check_name in ("setup", "hold") for side in ("inputs", "outputs")
                         if (check_name, side) not in facts["slack"]]
        if missing_slack:
            problems.append(f"no slack line for {', '.join(missing_slack)}")
        untimed = [" ".join(key) for key, slack in facts["slack"].items() if slack == "none"]
        if untimed:
            problems.append(f"no constrained path for {', '.join(untimed)}")
        if not facts["ports"]:
            problems.append("no netlist ports")
        if mode == "func" and not facts["liberty"]:
            problems.append("no pins of the level's timing view")
        sessions[(corner, mode)] = facts
        unannotated = facts.get("unannotated", (0, 0))
        check(f"sta {corner} {mode}", not problems,
              f"{facts.get('cells', 0)} cells, {unannotated[0]} unannotated drivers, all without load, "
              f"clocks {' '.join(facts.get('clocks', [])) or 'none'}"
              + "".join(f", {note}" for note in facts["notes"]) + f", log {log}"
              if not problems else f"log {log}: {'; '.join(problems[:SHOWN])}")

# Ports of the netlist against the abstract and the timing view
first = sessions[(CORNERS[0], MODES[0])]
netlist_ports = first["ports"]
if netlist_ports:
    differing = [f"{corner} {mode}" for (corner, mode), facts in sessions.items()
                 if facts["ports"] and facts["ports"] != netlist_ports]
    only_netlist = set(netlist_ports) - set(signal_pins)
    only_lef = set(signal_pins) - set(netlist_ports)
    directions = [f"{port} ({netlist_ports[port]} against {signal_pins[port]})"
                  for port in set(netlist_ports) & set(signal_pins) if netlist_ports[port] != signal_pins[port]]
    check("netlist ports", not (differing or only_netlist or only_lef or directions),
          f"{len(netlist_ports)} ports"
          + (f", only in the netlist: {listed(only_netlist)}" if only_netlist else "")
          + (f", only in the LEF: {listed(only_lef)}" if only_lef else "")
          + (f", directions differ: {listed(directions)}" if directions else "")
          + (f", other ports in {', '.join(differing)}" if differing else ""))
    for corner in CORNERS:
        view = sessions[(corner, "func")]["liberty"]
        if not view:
            continue
        # write_timing_model lists the supply pins as plain inputs. They are
        # accepted where the LEF has them as supply pins.
        supplies = set(view) & supply_pins
        signals = {pin: direction for pin, direction in view.items() if pin not in supplies}
        only_view = set(signals) - set(netlist_ports)
        only_netlist = set(netlist_ports) - set(signals)
        directions = [f"{pin} ({signals[pin]} against {netlist_ports[pin]})"
                      for pin in set(signals) & set(netlist_ports) if signals[pin] != netlist_ports[pin]]
        check(f"liberty {corner} pins", not (only_view or only_netlist or directions),
              f"{len(signals)} signal pins as in the netlist"
              + (f", supply pins {' '.join(sorted(supplies))} as plain pins" if supplies else "")
              + (f", only in the view: {listed(only_view)}" if only_view else "")
              + (f", only in the netlist: {listed(only_netlist)}" if only_netlist else "")
              + (f", directions differ: {listed(directions)}" if directions else ""))

if arguments.block:
    counts = {facts["blocks"].get(arguments.block) for facts in sessions.values()}
    check("block instances", counts == {block_instances} and bool(block_instances),
          f"netlist {' '.join(str(count) for count in counts)}, GDS {block_instances}")

# Port slack table
say("")
say(f"Worst slack (ps) at the ports of {level}, from {views['netlist'].name}, {views['spef'].name} and the SDC of each mode")
say(f"{'corner':<8}{'mode':<12}{'setup in':>10}{'setup out':>11}{'hold in':>10}{'hold out':>10}")
for (corner, mode), facts in sessions.items():
    figures = [facts["slack"].get((check_name, side), "-") for check_name in ("setup", "hold")
               for side in ("inputs", "outputs")]
    say(f"{corner:<8}{mode:<12}{figures[0]:>10}{figures[1]:>11}{figures[2]:>10}{figures[3]:>10}")
say("")
finish()
