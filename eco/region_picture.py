import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def fail(message):
    sys.exit(f"region_picture: {message}")

if len(sys.argv) != 5:
    fail("usage: region_picture.py FINAL_DEF WIRES_TCL EDIT_LIST PICTURE")
final_def, wires_tcl, edit_list, picture = sys.argv[1:]
for path in sys.argv[1:4]:
    if not os.path.isfile(path):
        fail(f"no such file: {path}")

# CELL SIZES AND WIRE WIDTHS
platform = os.environ.get("PLATFORM_DIR", os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7")
sizes, widths, standard = {}, {}, set()
for lef in glob.glob(f"{platform}/lef/*.lef"):
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO (\S+)\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))
        if os.path.basename(lef).startswith("asap7sc7p5t"):
            standard.add(name)
    widths.update(re.findall(r"^LAYER (M[1-7])\s+TYPE ROUTING ;.*?WIDTH ([\d.]+)", text, re.M | re.S))

# PLACED CELLS
cells, units = {}, None
with open(final_def) as file:
    for line in file:
        units = int(line.split()[3]) if line.startswith("UNITS DISTANCE MICRONS") else units
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
        if match:
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                fail(f"cell {master} of {name} is in no LEF under {platform}")
            width, height = (round(size * units) for size in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cells[name.replace("\\", "")] = (master, db.Box(int(x), int(y), int(x) + width, int(y) + height))
        if line.startswith("END COMPONENTS"):
            break
if units is None or not cells:
    fail(f"no units or no placed components in {final_def}")

# EDITED CELLS
# The old drivers are the spare groups' tie cells, which are not counted as used.
used, tapped = set(), set()
with open(edit_list) as file:
    for number, line in enumerate(file, 1):
        if not line.strip() or line.startswith(("#", "source ")):
            continue
        words = [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]
        if words[0] != "move_pin" or len(words) != 7:
            fail(f"{edit_list}:{number}: not a move_pin line with six arguments")
        for cell in words[1], words[3], words[5]:
            if cell not in cells:
                fail(f"{edit_list}:{number}: cell {cell} is not in {final_def}")
        for cell in words[1], words[5]:
            (used if cell.startswith("spare_") else tapped).add(cell)
if not used:
    fail(f"{edit_list} uses no spare cell")

# NEW WIRING
element = r"\{(M\d) ((?:\{point -?\d+ -?\d+(?: -?\d+)?\} ?)+(?:\{(?:via \w+|rect(?: -?\d+){4})\})?)\}"
wires = []
with open(wires_tcl) as file:
    for number, line in enumerate(file, 1):
        match = re.fullmatch(rf"lappend eco_wires \{{([^{{}}]+)\}} \{{((?:{element} ?)*)\}}", line.strip())
        if not match:
            fail(f"{wires_tcl}:{number}: cannot parse the line")
        for layer, parts in re.findall(element, match.group(2)):
            if layer not in widths:
                fail(f"{wires_tcl}:{number}: no routing layer {layer}")
            words = [part.split() for part in re.findall(r"\{([^}]*)\}", parts)]
            points = [[int(value) for value in word[1:]] for word in words if word[0] == "point"]
            rects = [[int(value) for value in word[1:]] for word in words if word[0] == "rect"]
            wires.append((layer, points, rects))
if not wires:
    fail(f"no wiring in {wires_tcl}")

# WINDOW
# The rerouted nets of existing drivers run back to them across the block, so the window is set by the used
# spare cells alone and the wiring is cut at its edge.
window = db.Box()
for cell in used:
    window += cells[cell][1]
window = window.enlarged(5 * units, 5 * units)

# SHAPES
colours = {"macro": (0xFFFFFF, 0x909090), "cell": (0xDDDDDD, 0xBBBBBB), "spare": (0xFFF4C2, 0xC9A227),
           "tapped": (0x8C564B, 0x5E3A32), "used": (0xE0218A, 0x9E125F), "M1": (0x606060,) * 2,
           "M2": (0x3060FF,) * 2, "M3": (0x20B050,) * 2, "M4": (0xE0A020,) * 2, "M5": (0xD03030,) * 2,
           "M6": (0xA040C0,) * 2, "M7": (0x20C0C0,) * 2}
layout = db.Layout()
layout.dbu = 1 / units
top = layout.create_cell("region")
layers = {name: layout.layer(index, 0) for index, name in enumerate(colours)}
for name, (master, box) in cells.items():
    if not box.overlaps(window) or re.match("FILLER|DECAP|TAPCELL", master):
        continue
    group = "spare" if name.startswith("spare_") else "cell" if master in standard else "macro"
    group = "used" if name in used else "tapped" if name in tapped else group
    top.shapes(layers[group]).insert(box)
# Wires are drawn at four times their width, or they vanish at this scale.
paths = 0
for layer, points, rects in wires:
    width = 4 * round(float(widths[layer]) * units)
    if len(points) > 1:
        ends = [width // 2 for point in (points[0], points[-1])]
        top.shapes(layers[layer]).insert(db.Path([db.Point(*point[:2]) for point in points], width, *ends))
        paths += 1
    for x0, y0, x1, y1 in rects:
        top.shapes(layers[layer]).insert(db.Box(x0, y0, x1, y1).moved(*points[0][:2]))

# PICTURE
# The first layer in the list is drawn on top, so the wiring goes first from M7 down and the cells last.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name in reversed(list(colours)):
    node = lay.LayerPropertiesNode()
    node.source = f"{list(colours).index(name)}/0"
    node.fill_color, node.frame_color = colours[name]
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(window.to_dtype(1 / units))
os.makedirs(os.path.dirname(picture) or ".", exist_ok=True)
view.save_image(picture, 1080, round(1080 * window.height() / window.width()))
print(f"Region {window.to_dtype(1 / units)} um: {len(used)} used spare cells, {len(tapped)} moved or tapped cells, "
      f"{paths} wire paths")
