#!/usr/bin/env python3
# ECO layout picture
#
# Run with the Python that has the klayout module:
#   $PYTHON_EXE scripts/eco_picture.py FINAL.def SPARES_USED.txt OUT.png MACRO.lef ...

import re
import sys

import klayout.db as db
import klayout.lay as lay

DEF_FILE, USED_FILE, PNG_FILE = sys.argv[1:4]
LEF_FILES = sys.argv[4:]
WIDTH = 1200

used = set()
with open(USED_FILE) as handle:
    for line in handle:
        line = line.strip()
        if line and not line.startswith("#"):
            used.add(line)

# Read the outline, the placed cells and the ECO nets' wiring
text = open(DEF_FILE).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
print(f"eco_picture: {DEF_FILE}, {len(used)} spares taken by the ECO")

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("gimlet_vd")
layers = {name: layout.layer(number, 0) for number, name in enumerate(
    ["outline", "logic", "macro", "spare", "used", "wire"], start=1)}

top.shapes(layers["outline"]).insert(db.Box(*die))

# Draw the cells, with the macros, the free spares and the taken spares apart
master_size = {}
for lef_file in LEF_FILES:
    for match in re.finditer(r"^MACRO (\S+).*?^\s+SIZE ([\d.]+) BY ([\d.]+) ;", open(lef_file).read(), re.M | re.S):
        master_size[match.group(1)] = (float(match.group(2)), float(match.group(3)))
counts = {"logic": 0, "macro": 0, "spare": 0, "used": 0}
for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.S):
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    if master.startswith("sky130_fd_sc_hd__fill") or master.startswith("sky130_fd_sc_hd__tap") or master.startswith("sky130_fd_sc_hd__decap"):
        continue
    if master.startswith("sky130_sram"):
        if master not in master_size:
            sys.exit(f"eco_picture: FAIL no LEF gives the size of {master}")
        kind = "macro"
        width, height = master_size[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
    else:
        kind = "used" if name in used else "spare" if name.startswith("spare_") else "logic"
        width, height = 5.0, 2.72
    counts[kind] += 1
    top.shapes(layers[kind]).insert(db.Box(x, y, x + int(width * units), y + int(height * units)))

# Draw each ECO net's wires, widened so that they show at this scale
wires = 0
for match in re.finditer(r"^\s+- (eco1_\S+)(.*?);\s*$", nets, re.M | re.S):
    body = match.group(2)
    for segment in re.finditer(r"(?:ROUTED|NEW) (\S+) (?:\d+ )?((?:\( [^)]*\) ?)+)", body):
        points = []
        last = None
        for point in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", segment.group(2)):
            x = last[0] if point.group(1) == "*" else int(point.group(1))
            y = last[1] if point.group(2) == "*" else int(point.group(2))
            last = (x, y)
            points.append(db.Point(x, y))
        if len(points) >= 2:
            top.shapes(layers["wire"]).insert(db.Path(points, 6 * units))
            wires += 1
print(f"eco_picture: {counts['logic']} logic cells, {counts['macro']} macros, "
      f"{counts['spare']} free spares, {counts['used']} taken, {wires} ECO wire segments")
if counts["used"] != len(used) or wires == 0:
    sys.exit(f"eco_picture: FAIL {counts['used']} of {len(used)} taken spares found and {wires} ECO wires drawn")

# Colour the layers and write the picture
view = lay.LayoutView()
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.max_hier()
colors = {"outline": 0xffffff, "logic": 0xc8c8c8, "macro": 0x8fa7c7, "spare": 0x2060ff, "used": 0xe00000, "wire": 0xe00000}
names = {layout.get_info(layer).layer: name for name, layer in layers.items()}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = names[properties.source_layer]
    properties.fill_color = colors[name]
    properties.frame_color = colors[name]
    properties.dither_pattern = 0
    properties.width = 3 if name in ("used", "wire", "outline") else 1
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_fit()
height = int(WIDTH * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(PNG_FILE, WIDTH, height)
print(f"eco_picture: wrote {PNG_FILE}")
