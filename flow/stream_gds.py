# GDS of a routed level, from its DEF and the kit's cell layouts
#
#   $PYTHON_EXE flow/stream_gds.py TECH.lyt DESIGN.def TOP OUT.gds --lef A.lef ... --gds A.gds ...
import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("tech")
parser.add_argument("def_path")
parser.add_argument("top")
parser.add_argument("out")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
arguments = parser.parse_args()

# DEF with the kit's layer map
# The technology file names its LEF relative to the DEF's folder, so the
# LEF list is replaced with absolute paths. Otherwise the vias would be
# lost with no more than a warning.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(arguments.def_path, options)
top = layout.cell(arguments.top)
if top is None:
    raise SystemExit(f"{arguments.def_path} has no cell {arguments.top}")

# Cell layouts
# The DEF reader fills each cell from its LEF abstract. Those are cleared
# and the kit's GDS is read over them, keeping the via cells of the DEF.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in arguments.gds:
    layout.read(path)

# Top cell and what it uses, without the rest of the libraries
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(arguments.top).copy_tree(top)
empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
if empty:
    raise SystemExit(f"{len(empty)} cells have no layout, such as {empty[0]}")
result.write(arguments.out)
print(f"wrote {arguments.out}: {result.cells()} cells")
