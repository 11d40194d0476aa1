import sys

import klayout.db as db
import klayout.lay as lay

shapes, picture = sys.argv[1], sys.argv[2]

# Fill colours by group, drawn in this order.
colours = {
    "corridor": 0xE8E8E8,
    "other": 0xB0B0B0,
    "lane_rx": 0xD62728,
    "flit_rx": 0xFF7F0E,
    "flit_tx": 0x2CA02C,
    "gather": 0x1F77B4,
    "reconstruct": 0x9467BD,
    "corner_order": 0x8C564B,
    "cfg": 0xE377C2,
    "macro": 0x17BECF,
    "die": 0x000000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("hxe")
layers = {name: layout.layer(index, 0) for index, name in enumerate(colours)}
with open(shapes) as file:
    for line in file:
        group, *box = line.split()
        group = group if group in colours else "other"
        x0, y0, x1, y1 = map(int, box)
        shape = db.Box(x0, y0, x1, y1)
        if group == "die":
            top.shapes(layers[group]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)], 200))
        else:
            top.shapes(layers[group]).insert(shape)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for name, colour in colours.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(colours).index(name)}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1400, 1000)
