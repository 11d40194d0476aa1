import sys

import klayout.db
import klayout.lay

gds, picture = sys.argv[1], sys.argv[2]

# Metal and via layers of the routed block, without the cells' own shapes below M2.
view = klayout.lay.LayoutView()
view.load_layout(gds, False)
view.max_hier()
# GDS layer numbers of the kit's layer map, drawing datatype 0.
shown = {"M2": (20, 0x3060ff), "M3": (30, 0x20b050), "M4": (40, 0xe0a020), "M5": (50, 0xd03030),
         "M6": (60, 0xa040c0), "M7": (70, 0x20c0c0)}
view.clear_layers()
for name, (number, color) in shown.items():
    props = klayout.lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1
    props.name = name
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(picture, 1080, 780)
