# Scan chains of one level, stitched by location after global placement
#
# Run under openroad -python:
#   openroad -no_splash -exit -python flow/scan_stitch.py tile INPUT.odb OUTPUT.odb CHAINS.txt
#   openroad -no_splash -exit -python flow/scan_stitch.py cluster INPUT.odb OUTPUT.odb CHAINS.txt TILE_CHAINS.txt
import re
import sys

import odb

level, source, target, chains_path = sys.argv[1:5]
if level not in ("tile", "cluster"):
    raise SystemExit(f"unknown level {level}")

database = odb.dbDatabase.create()
if odb.read_db(database, source) is None:
    raise SystemExit(f"cannot read {source}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

lockup_master = database.findMaster("DLLx1_ASAP7_75t_L")
buffer_master = database.findMaster("BUFx4_ASAP7_75t_L")
if lockup_master is None or buffer_master is None:
    raise SystemExit("DLLx1_ASAP7_75t_L or BUFx4_ASAP7_75t_L is not in the libraries")

# Tile columns and chains
TILE_CHAINS = 4
LEFT_TILES = list(range(8))
RIGHT_TILES = list(range(15, 7, -1))
CORE_CHAINS = 8
CONFIG_CHAIN = 8


def to_um(value):
    return value / dbu


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def pin_center(term):
    box = term.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        raise SystemExit(f"net {name} already exists")
    return net


def new_cell(master, name, location):
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        raise SystemExit(f"instance {name} already exists")
    x = min(max(location[0], core.xMin()), core.xMax() - master.getWidth())
    y = min(max(location[1], core.yMin()), core.yMax() - master.getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    return inst


# Clock domains
# A flop's clock is traced back through buffers, inverters and clock gates
# to the port that drives it. An inverted clock would need a falling-edge
# flop in the chain, which the design does not have.
def clock_root(net):
    inverted = False
    for _ in range(64):
        ports = list(net.getBTerms())
        if ports:
            if inverted:
                raise SystemExit(f"clock net {net.getName()} is inverted from {ports[0].getName()}")
            return ports[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            raise SystemExit(f"clock net {net.getName()} has {len(drivers)} drivers")
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|HB|INV|CKINV)", master):
            inverted ^= "INV" in master
            net = inst.findITerm("A").getNet()
        else:
            raise SystemExit(f"clock net {net.getName()} is driven by {master}")
        if net is None:
            break
    raise SystemExit("a clock net has no root port")


flops = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master.startswith("SDFH"):
        flops.append(inst)
    elif re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master):
        raise SystemExit(f"{inst.getName()} ({master}) is not a scan flop; run flow/scan_swap.py first")
if not flops:
    raise SystemExit("no scan flops found")
if block.findInst("scan_in_0_port_buffer") is not None:
    raise SystemExit(f"{source} is stitched already")


# Placeholder connections
# scan_swap.py left each SI on its flop's D net, and timing-driven global
# placement may have buffered those nets. Buffers that fed SI pins alone
# are removed with the placeholders.
def remove_unloaded(net):
    removed = 0
    while net is not None and net.getBTermCount() == 0 and not any(
            iterm.isInputSignal() for iterm in net.getITerms()):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not re.match(r"(BUF|HB|INV)", drivers[0].getInst().getMaster().getName()):
            raise SystemExit(f"net {net.getName()} drives nothing once its SI pins are free")
        driver = drivers[0].getInst()
        upstream = driver.findITerm("A").getNet()
        odb.dbInst_destroy(driver)
        odb.dbNet_destroy(net)
        removed += 1
        net = upstream
    return removed


placeholders = set()
for inst in flops:
    scan_input = inst.findITerm("SI")
    if scan_input.getNet() is None:
        raise SystemExit(f"{inst.getName()} has no SI placeholder; run flow/scan_swap.py first")
    placeholders.add(scan_input.getNet().getName())
    scan_input.disconnect()
removed_buffers = sum(remove_unloaded(block.findNet(name)) for name in sorted(placeholders) if block.findNet(name))
print(f"[scan] SI placeholders taken off {len(placeholders)} nets, {removed_buffers} buffers left without loads removed")

domains = {}
for inst in flops:
    clock = inst.findITerm("CLK").getNet()
    if clock is None:
        raise SystemExit(f"{inst.getName()} has no clock")
    domains.setdefault(clock_root(clock), []).append(inst)
print("[scan] flops by clock: " + ", ".join(f"{name} {len(members)}" for name, members in sorted(domains.items())))


# Synchronizers
# A first stage (meta) must pass its value to its own second stage and to
# nothing else, in shift as in function, so each first stage enters a chain
# as a unit with the flop that its output reaches through the synchronizer's
# reset gate.
def second_stage(first):
    found = set()
    frontier = [first.findITerm("QN").getNet()]
    for _ in range(3):
        following = []
        for net in frontier:
            if net is None:
                continue
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if iterm.isOutputSignal() or inst == first:
                    continue
                if inst.getMaster().getName().startswith("SDFH"):
                    if iterm.getMTerm().getName() == "D":
                        found.add(inst.getName())
                else:
                    following += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
        frontier = following
    if len(found) != 1:
        raise SystemExit(f"synchronizer stage {first.getName()} reaches {len(found)} flops: {sorted(found)[:4]}")
    return block.findInst(found.pop())


def units_of(members):
    firsts = [inst for inst in members if re.search(r"[./]meta\b", inst.getName())]
    paired = {}
    for first in firsts:
        paired[first.getName()] = second_stage(first)
    seconds = {inst.getName() for inst in paired.values()}
    units = []
    for inst in members:
        if inst.getName() in seconds:
            continue
        if inst.getName() in paired:
            units.append([inst, paired[inst.getName()]])
        else:
            units.append([inst])
    return units


# Partition and order
# Units are cut into groups of equal flop count along one axis, and each
# group is walked in strips across the other, turning at each strip's end.
def split(units, sizes, axis):
    ordered = sorted(units, key=lambda unit: (center(unit[0])[axis], center(unit[0])[1 - axis]))
    groups = [[] for _ in sizes]
    index = 0
    filled = 0
    for unit in ordered:
        while index < len(sizes) - 1 and filled + len(unit) > sizes[index] and filled > 0:
            index += 1
            filled = 0
        groups[index].append(unit)
        filled += len(unit)
    return groups


def shares(total, count, fixed):
    """Flops for each of count groups, so that each group with its fixed part comes out even"""
    whole = total + sum(fixed)
    targets = [whole // count + (1 if index < whole % count else 0) for index in range(count)]
    return [target - part for target, part in zip(targets, fixed)]


def serpentine(units, strip_count, east_first):
    ys = [center(unit[0])[1] for unit in units]
    low = min(ys)
    height = max(1, (max(ys) - low + 1 + strip_count - 1) // strip_count)
    strips = [[] for _ in range(strip_count)]
    for unit in units:
        strips[min(strip_count - 1, (center(unit[0])[1] - low) // height)].append(unit)
    ordered = []
    for index, strip in enumerate(strips):
        westward = (index % 2 == 0) == east_first
        ordered += sorted(strip, key=lambda unit: center(unit[0])[0], reverse=westward)
    return ordered


def strip_count(units, pitch_um, even):
    ys = [center(unit[0])[1] for unit in units]
    count = max(1, round(to_um(max(ys) - min(ys)) / pitch_um))
    if even and count % 2:
        count += 1
    return count


# Ports
# Each scan port gets its own buffer beside the pin, as placement gave every
# other switching port. A scan output loses the tie cell that the RTL's
# constant left on it.
def buffered_input(name):
    port = block.findBTerm(name)
    if port is None:
        raise SystemExit(f"no port {name}")
    net = port.getNet()
    if net.getITermCount() > 0:
        raise SystemExit(f"{name} already drives {net.getITermCount()} pins")
    label = re.sub(r"\W+", "_", name).strip("_")
    buffer = new_cell(buffer_master, f"{label}_port_buffer", pin_center(port))
    buffer.findITerm("A").connect(net)
    output = new_net(f"{label}_buffered")
    buffer.findITerm("Y").connect(output)
    return output


def remove_tie(net):
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        if iterm.isOutputSignal() and inst.getMaster().getName().startswith("TIE"):
            iterm.disconnect()
            if not any(other.getNet() is not None for other in inst.getITerms() if other.getSigType() == "SIGNAL"):
                odb.dbInst_destroy(inst)


def drive_output(name, chain_net):
    port = block.findBTerm(name)
    if port is None:
        raise SystemExit(f"no port {name}")
    net = port.getNet()
    remove_tie(net)
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if drivers or net.getITermCount() > 0:
        raise SystemExit(f"{name} is still connected to {net.getITermCount()} pins after its tie was removed")
    label = re.sub(r"\W+", "_", name).strip("_")
    buffer = new_cell(buffer_master, f"{label}_port_buffer", pin_center(port))
    buffer.findITerm("A").connect(chain_net)
    buffer.findITerm("Y").connect(net)


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm.getNet() is None:
        iterm.connect(new_net(f"{re.sub(r'[^A-Za-z0-9]+', '_', inst.getName())}_{pin.lower()}"))
    return iterm.getNet()


# Stitching
# A chain is a list of flop units and tile segments. Every step into a tile
# gets a lockup latch on the launching clock, transparent while it is low,
# which holds the bit across the capturing edge. A chain's last tile drives
# scan_out without one, because the port has no flop behind it and a latch
# would launch it from the falling edge in functional timing.
lockups = {}


def lockup(chain, data, clock, location):
    name = f"scan_lockup_{chain}_{lockups.setdefault(chain, 0)}"
    latch = new_cell(lockup_master, name, location)
    latch.findITerm("D").connect(data)
    latch.findITerm("CLK").connect(clock)
    output = new_net(f"{name}_q")
    latch.findITerm("Q").connect(output)
    lockups[chain] += 1
    return name, output


def midpoint(first, second):
    return (first[0] + second[0]) // 2, (first[1] + second[1]) // 2


def stitch(chain, elements, tile_lengths):
    records = []
    current = buffered_input(f"scan_in[{chain}]")
    launch = None
    cycles = 0
    for element in elements:
        if element[0] == "flop":
            inst = element[1]
            if launch is not None and launch[0] == "tile":
                name, current = lockup(chain, current, launch[1], midpoint(launch[2], center(inst)))
                records.append(("lockup", name, cycles))
            inst.findITerm("SI").connect(current)
            current = output_net(inst, "QN")
            cycles += 1
            records.append(("flop", inst.getName(), cycles))
            launch = ("top", inst.findITerm("CLK").getNet(), center(inst))
        else:
            _, tile, tile_chain = element
            scan_in = tile.findITerm(f"scan_in[{tile_chain}]")
            if launch is not None:
                name, current = lockup(chain, current, launch[1], midpoint(launch[2], pin_center(scan_in)))
                records.append(("lockup", name, cycles))
            tied = scan_in.getNet()
            if tied is not None:
                scan_in.disconnect()
                remove_tie(tied)
                if tied.getITermCount() == 0 and tied.getBTermCount() == 0:
                    odb.dbNet_destroy(tied)
            scan_in.connect(current)
            scan_out = tile.findITerm(f"scan_out[{tile_chain}]")
            if scan_out.getNet() is not None:
                raise SystemExit(f"{tile.getName()}/scan_out[{tile_chain}] is connected already")
            current = new_net(f"{tile.getName()}_scan_out_{tile_chain}")
            scan_out.connect(current)
            cycles += tile_lengths[tile_chain]
            records.append(("tile", f"{tile.getName()} {tile_chain}", cycles))
            launch = ("tile", tile.findITerm("clk").getNet(), pin_center(scan_out))
    drive_output(f"scan_out[{chain}]", current)
    return records


def flop_elements(units):
    return [("flop", inst) for unit in units for inst in unit]


chains = {}
if level == "tile":
    # Four chains in bands from south to north, chain 0 beside the scan pins
    # at the south end of the east edge. Each band is walked in an even
    # number of strips from the east, so that it ends at the east edge too.
    if set(domains) != {"clk"}:
        raise SystemExit(f"the tile has clocks {sorted(domains)}, expected clk alone")
    units = units_of(domains["clk"])
    sizes = shares(sum(len(unit) for unit in units), TILE_CHAINS, [0] * TILE_CHAINS)
    for chain, band in enumerate(split(units, sizes, 1)):
        ordered = serpentine(band, strip_count(band, 2.7, True), True)
        chains[chain] = stitch(chain, flop_elements(ordered), None)
else:
    # Tile chain lengths from the tile's own chain file
    tile_lengths = {}
    for line in open(sys.argv[5]):
        found = re.match(r"chain (\d+) \S+ \S+ cycles (\d+)", line)
        if found:
            tile_lengths[int(found.group(1))] = int(found.group(2))
    if sorted(tile_lengths) != list(range(TILE_CHAINS)):
        raise SystemExit(f"{sys.argv[5]} gives chains {sorted(tile_lengths)}, expected 0 to {TILE_CHAINS - 1}")
    tiles = {}
    for inst in block.getInsts():
        found = re.fullmatch(r"u_tile_(\d+)", inst.getName())
        if found and inst.getMaster().isBlock():
            tiles[int(found.group(1))] = inst
    if sorted(tiles) != list(range(16)):
        raise SystemExit(f"expected u_tile_0 to u_tile_15, found {sorted(tiles)}")
    for index, tile in tiles.items():
        if clock_root(tile.findITerm("clk").getNet()) != "clk":
            raise SystemExit(f"{tile.getName()} is not clocked by clk")
    if set(domains) != {"clk", "cfg_clk"}:
        raise SystemExit(f"the cluster has clocks {sorted(domains)}, expected clk and cfg_clk")

    # The top's clk flops are cut into eight columns from west to east and
    # walked from the south edge, where the scan pins are, to the north end
    # of the tile columns. Chains 0 to 3 then run down the left column from
    # tile 0 and chains 4 to 7 down the right column from tile 15, so that
    # every chain ends at the south edge again. The columns take the flops
    # that even out the chains, since the tile chains differ by one.
    units = units_of(domains["clk"])
    tile_parts = [8 * tile_lengths[chain % TILE_CHAINS] for chain in range(CORE_CHAINS)]
    sizes = shares(sum(len(unit) for unit in units), CORE_CHAINS, tile_parts)
    for chain, column in enumerate(split(units, sizes, 0)):
        ordered = serpentine(column, strip_count(column, 5.4, False), chain >= CORE_CHAINS // 2)
        tile_order = LEFT_TILES if chain < CORE_CHAINS // 2 else RIGHT_TILES
        segments = [("tile", tiles[index], chain % TILE_CHAINS) for index in tile_order]
        chains[chain] = stitch(chain, flop_elements(ordered) + segments, tile_lengths)

    # The configuration chain holds the cfg_clk flops alone, so it needs no lockup.
    units = units_of(domains["cfg_clk"])
    ordered = serpentine(units, strip_count(units, 5.4, False), False)
    chains[CONFIG_CHAIN] = stitch(CONFIG_CHAIN, flop_elements(ordered), None)

# Checks
# Every flop is on exactly one chain, and each synchronizer first stage
# feeds its own second stage alone.
stitched = [name for records in chains.values() for kind, name, _ in records if kind == "flop"]
if len(stitched) != len(flops) or len(set(stitched)) != len(flops):
    raise SystemExit(f"{len(set(stitched))} of {len(flops)} flops stitched")
for inst in flops:
    if re.search(r"[./]meta\b", inst.getName()):
        loads = {iterm.getInst().getName() for iterm in inst.findITerm("QN").getNet().getITerms()
                 if iterm.getMTerm().getName() == "SI"}
        if len(loads) != 1 or second_stage(inst).getName() not in loads:
            raise SystemExit(f"synchronizer stage {inst.getName()} shifts into {sorted(loads)}")

block.globalConnect(False, False)

# Chain description
with open(chains_path, "w") as description:
    description.write(f"# Scan chains of {block.getName()}, written by flow/scan_stitch.py\n")
    description.write("# Each cell line gives the shift cycles from scan_in to the cell's output, the cell's\n")
    description.write("# kind and instance, and the inversion (0 or 1) of its output against scan_in. Every\n")
    description.write("# flop drives the chain from QN and inverts. A tile line gives the tile instance and\n")
    description.write("# the tile chain, whose cells are in the tile's description.\n")
    for chain, records in sorted(chains.items()):
        cycles = records[-1][2]
        count = sum(1 for record in records if record[0] == "lockup")
        description.write(f"chain {chain} scan_in[{chain}] scan_out[{chain}] cycles {cycles} lockups {count} "
                          f"inversion {cycles % 2}\n")
        for kind, name, depth in records:
            description.write(f"  {depth} {kind} {name} {depth % 2}\n")
        description.write("end\n")

for chain, records in sorted(chains.items()):
    flop_count = sum(1 for record in records if record[0] == "flop")
    tile_count = sum(1 for record in records if record[0] == "tile")
    lockup_count = sum(1 for record in records if record[0] == "lockup")
    print(f"[scan] chain {chain}: {records[-1][2]} cycles, {flop_count} own flops, {tile_count} tile chains, "
          f"{lockup_count} lockups")
print(f"[scan] {len(flops)} flops on {len(chains)} chains, {sum(lockups.values())} lockup latches")
odb.write_db(database, target)
