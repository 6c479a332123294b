# Picture of a placed level, drawn by KLayout from the boxes that
# report_place.tcl lists (unit, then the box in database units)
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, picture_path = sys.argv[1:3]

colors = {
    "die": (0xffffff, 0x404040),
    "u_regfile": (0x5b8fd6, 0x2e5a96),
    "u_cmac": (0xf0a040, 0xb06a10),
    "u_loop": (0x6cbf6c, 0x2f7f2f),
    "u_control": (0xb08ad0, 0x6a3f96),
    "u_ring_port": (0xe05050, 0x901818),
    "other": (0xc8c8c8, 0x8a8a8a),
    "region": (0xffffff, 0x901818),
    "pin": (0x000000, 0x000000),
}

# Boxes by unit
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(colors)}
with open(boxes_path) as boxes:
    for line in boxes:
        unit, *corners = line.split()
        layer = layers.get(unit, layers["other"])
        top.shapes(layer).insert(db.Box(*(int(value) for value in corners)))

# Rendering
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, (fill, frame) in colors.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(colors).index(name) + 1}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if name in ("die", "region") else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image_with_options(picture_path, 800, 420, 0, 1, 0, db.DBox(), False)
