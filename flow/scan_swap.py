# Scan flops: every DFFHQNx1 becomes its SDFHx1 twin, with SE on scan_en
#
# Run under openroad -python:
#   openroad -no_splash -exit -python flow/scan_swap.py INPUT.odb OUTPUT.odb
import re
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
if odb.read_db(database, source) is None:
    raise SystemExit(f"cannot read {source}")
block = database.getChip().getBlock()

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    raise SystemExit("the design has no connected scan_en port")
scan_enable_net = scan_enable.getNet()

# Flops to replace
# Synthesis maps every register to DFFHQNx1. Any other flip-flop or a latch
# would be left out of the chains, so it stops the run.
plain_flops = []
others = []
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if re.fullmatch(r"DFFHQNx1_ASAP7_75t_(L|R|SL)", name):
        plain_flops.append(inst)
    elif re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", name):
        others.append(f"{inst.getName()} ({name})")
if others:
    raise SystemExit(f"{len(others)} sequential cells that have no scan twin: {others[:5]}")
if not plain_flops:
    raise SystemExit("no DFFHQNx1 flops found")

# Swap
# dbInst.swapMaster refuses masters with more pins, so each flop is rebuilt
# under the same name, in the same group and on the same nets.
counts = {}
for inst in plain_flops:
    name = inst.getName()
    flavor = inst.getMaster().getName().rsplit("_", 1)[1]
    master = database.findMaster(f"SDFHx1_ASAP7_75t_{flavor}")
    if master is None:
        raise SystemExit(f"SDFHx1_ASAP7_75t_{flavor} is not in the libraries")
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    group = inst.getGroup()
    status = inst.getPlacementStatus()
    location = inst.getLocation()
    orient = inst.getOrient()
    odb.dbInst_destroy(inst)

    scan_flop = odb.dbInst_create(block, master, name)
    if scan_flop is None:
        raise SystemExit(f"cannot create the scan flop {name}")
    for pin in ("CLK", "D", "QN"):
        if nets.get(pin) is not None:
            scan_flop.findITerm(pin).connect(nets[pin])
    scan_flop.findITerm("SE").connect(scan_enable_net)

    # SI shares the D net until the chains are stitched after global
    # placement, so that the flop keeps its function in both modes and
    # placement finds no untimed pin.
    if nets.get("D") is None:
        raise SystemExit(f"{name} has no data input")
    scan_flop.findITerm("SI").connect(nets["D"])
    if group is not None:
        group.addInst(scan_flop)
    if status != "NONE":
        scan_flop.setOrient(orient)
        scan_flop.setLocation(location[0], location[1])
        scan_flop.setPlacementStatus(status)
    counts[master.getName()] = counts.get(master.getName(), 0) + 1

# Supplies of the new cells, by the grid's connection rules
if not block.getGlobalConnects():
    raise SystemExit("the database holds no supply connection rules")
block.globalConnect(False, False)

for master, count in sorted(counts.items()):
    print(f"[scan] {count} flops now {master}, SE on {scan_enable_net.getName()}")
odb.write_db(database, target)
