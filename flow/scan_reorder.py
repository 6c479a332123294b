# Scan chains of one level reordered by clock net once the tree stands
#
# Run under openroad -python:
#   openroad -no_splash -exit -python flow/scan_reorder.py INPUT.odb OUTPUT.odb CHAINS.txt TREE_CHAINS.txt
import re
import sys

import odb

source, target, chains_path, tree_chains_path = sys.argv[1:5]

database = odb.dbDatabase.create()
if odb.read_db(database, source) is None:
    raise SystemExit(f"cannot read {source}")
block = database.getChip().getBlock()


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        raise SystemExit(f"chain cell {name} is not in {source}")
    return inst


# Chain description of the placed level
# Each chain is a list of elements: flops, lockup latches and tile
# segments, with the shift cycles that each adds.
chains = []
header_comments = []
current = None
for line in open(chains_path):
    words = line.split()
    if not words:
        continue
    if words[0] == "#":
        header_comments.append(line.rstrip("\n"))
    elif words[0] == "chain":
        current = {"words": words, "elements": []}
        chains.append(current)
    elif words[0] == "end":
        current = None
    elif current is not None and words[1] == "flop" and len(words) == 4:
        current["elements"].append(("flop", words[2], 1))
    elif current is not None and words[1] == "lockup" and len(words) == 4:
        current["elements"].append(("lockup", words[2], 0))
    elif current is not None and words[1] == "tile" and len(words) == 5:
        current["elements"].append(("tile", (words[2], int(words[3])), None))
    else:
        raise SystemExit(f"{chains_path}: cannot read line: {line.rstrip()}")
if not chains:
    raise SystemExit(f"{chains_path} holds no chain")

# Tile segment lengths from the depths of the description
lines = open(chains_path).readlines()
for chain in chains:
    number = chain["words"][1]
    depths = []
    inside = False
    for line in lines:
        words = line.split()
        if words[:2] == ["chain", number]:
            inside = True
            continue
        if inside and words and words[0] == "end":
            break
        if inside:
            depths.append(int(words[0]))
    previous = 0
    for index, (kind, name, cycles) in enumerate(chain["elements"]):
        if kind == "tile":
            chain["elements"][index] = (kind, name, depths[index] - previous)
        previous = depths[index]


# Chain connections as stitched, with any repair buffers between them
# Placement repair can buffer a long scan wire. Those buffers feed the
# chain alone and go when the chain is stitched anew.
def chain_source(iterm):
    """Net of the chain element that feeds iterm, and the buffers on the way"""
    net = iterm.getNet()
    buffers = []
    while True:
        if net is None:
            raise SystemExit(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} is unconnected")
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return net, buffers
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if not re.match(r"(BUF|HB)", master) or inst.getName().endswith("_port_buffer"):
            return net, buffers
        loads = [term for term in net.getITerms() if term.isInputSignal()]
        if len(loads) != 1:
            return net, buffers
        buffers.append(inst)
        net = inst.findITerm("A").getNet()


def element_input(element, chain_number):
    kind, name, _ = element
    if kind == "flop":
        return find_inst(name).findITerm("SI")
    if kind == "lockup":
        return find_inst(name).findITerm("D")
    tile, tile_chain = name
    return find_inst(tile).findITerm(f"scan_in[{tile_chain}]")


def chain_end_input(chain_number):
    buffer = find_inst(f"scan_out_{chain_number}_port_buffer")
    return buffer.findITerm("A")


def output_net(inst):
    iterm = inst.findITerm("QN")
    if iterm.getNet() is None:
        raise SystemExit(f"{inst.getName()} has no chain output")
    return iterm.getNet()


# Units and order
# A synchronizer first stage stays right ahead of its second stage. The
# units of a run are grouped by the net that clocks them, each group keeps
# its units in their stitched order, and the groups follow each other in the
# order of their units' mean place in the stitched run. Neighbours in a
# chain then mostly share a leaf, so their hold check keeps the whole clock
# path in common, and the run still ends where it was stitched to end, next
# to the lockup latch, tile or port that follows it.
def units_of(names):
    units = []
    index = 0
    while index < len(names):
        if re.search(r"[./]meta\b", names[index]) and index + 1 < len(names):
            units.append(names[index:index + 2])
            index += 2
        else:
            units.append(names[index:index + 1])
            index += 1
    return units


def by_clock(units):
    groups = {}
    for place, unit in enumerate(units):
        clock = find_inst(unit[0]).findITerm("CLK").getNet()
        groups.setdefault(clock.getName() if clock is not None else "", []).append((place, unit))
    order = sorted(groups, key=lambda name: (sum(place for place, _ in groups[name]) / len(groups[name]), name))
    return [unit for name in order for _, unit in groups[name]]


def hop_nets_apart(names):
    """Chain hops whose two flops sit on different clock nets"""
    count = 0
    for first, second in zip(names, names[1:]):
        if find_inst(first).findITerm("CLK").getNet() != find_inst(second).findITerm("CLK").getNet():
            count += 1
    return count


removable = []
before_apart = 0
after_apart = 0
for chain in chains:
    number = int(chain["words"][1])
    elements = chain["elements"]
    reordered = []
    index = 0
    while index < len(elements):
        if elements[index][0] != "flop":
            reordered.append(elements[index])
            index += 1
            continue
        end = index
        while end < len(elements) and elements[end][0] == "flop":
            end += 1
        names = [name for _, name, _ in elements[index:end]]
        following = elements[end] if end < len(elements) else None

        # Present connections at both ends of the run
        head, buffers = chain_source(element_input(elements[index], number))
        removable += buffers
        for name in names[1:]:
            _, buffers = chain_source(find_inst(name).findITerm("SI"))
            removable += buffers
        tail = element_input(following, number) if following is not None else chain_end_input(number)
        _, buffers = chain_source(tail)
        removable += buffers

        ordered = [name for unit in by_clock(units_of(names)) for name in unit]
        before_apart += hop_nets_apart(names)
        after_apart += hop_nets_apart(ordered)

        # Stitched anew
        net = head
        for name in ordered:
            scan_input = find_inst(name).findITerm("SI")
            scan_input.disconnect()
            scan_input.connect(net)
            net = output_net(find_inst(name))
        tail.disconnect()
        tail.connect(net)


        reordered += [("flop", name, 1) for name in ordered]
        index = end
    if len(reordered) != len(elements):
        raise SystemExit(f"chain {number} lost elements in the reorder")
    chain["elements"] = reordered

# Repair buffers left without loads
removed = 0
for inst in removable:
    if block.findInst(inst.getName()) is None:
        continue
    output = inst.findITerm("Y").getNet()
    if output is not None and any(term.isInputSignal() for term in output.getITerms()):
        continue
    if output is not None and output.getBTermCount() > 0:
        continue
    inst.findITerm("A").disconnect()
    if output is not None:
        inst.findITerm("Y").disconnect()
        odb.dbNet_destroy(output)
    odb.dbInst_destroy(inst)
    removed += 1

# Every flop of the description is on its chain once, from the QN of the one
# before it
for chain in chains:
    number = int(chain["words"][1])
    names = [name for kind, name, _ in chain["elements"] if kind == "flop"]
    if len(set(names)) != len(names):
        raise SystemExit(f"chain {number} holds a flop twice")
    for first, second in zip(chain["elements"], chain["elements"][1:]):
        if first[0] == "flop" and second[0] == "flop":
            if find_inst(second[1]).findITerm("SI").getNet() != output_net(find_inst(first[1])):
                raise SystemExit(f"chain {number}: {second[1]} is not fed by {first[1]}")

# Chain description of the reordered level
with open(tree_chains_path, "w") as description:
    description.write(f"# Scan chains of {block.getName()}, reordered by clock net by flow/scan_reorder.py\n")
    for comment in header_comments[1:]:
        description.write(comment + "\n")
    for chain in chains:
        words = chain["words"]
        description.write(" ".join(words) + "\n")
        depth = 0
        for kind, name, cycles in chain["elements"]:
            depth += cycles
            if kind == "tile":
                description.write(f"  {depth} tile {name[0]} {name[1]} {depth % 2}\n")
            else:
                description.write(f"  {depth} {kind} {name} {depth % 2}\n")
        if depth != int(words[5]):
            raise SystemExit(f"chain {words[1]} has {depth} cycles after the reorder, {words[5]} before")
        description.write("end\n")

print(f"[scan] hops between flops on different clock nets: {before_apart} before, {after_apart} after")
print(f"[scan] {removed} placement repair buffers on the chains removed")
odb.write_db(database, target)
