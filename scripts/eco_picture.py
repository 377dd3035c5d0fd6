import re

import pya

# klayout -zz -rd layout_gds=GDS -rd layout_def=DEF -rd changes="TSV ..."
#   -rd width=PIXELS -rd out=PNG -r eco_picture.py
# marks the instances that the lists name.
CELL_ROW = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# MARKED INSTANCES
# Each list is a table whose header, after any comment lines, has a column
# named instance.
names = set()
for path in changes.split():
    with open(path) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream if not line.startswith("#")]
    if not rows or "instance" not in rows[0]:
        raise SystemExit(f"picture: {path} has no instance column")
    column = rows[0].index("instance")
    names.update(row[column] for row in rows[1:])
if not names:
    raise SystemExit("picture: no instance listed")

places = {}
units = None
with open(layout_def) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = CELL_ROW.match(line)
        if match and match.group(1) in names:
            places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
missing = names - set(places)
if missing:
    raise SystemExit(f"picture: {len(missing)} listed instances not in {layout_def}, first {sorted(missing)[0]}")

# MARKERS
# Each listed cell is marked by a square 3 um wide on a layer of its own,
# since a cell is a few pixels at this scale.
layout = pya.Layout()
layout.read(layout_gds)
top = layout.top_cell()
marker = layout.layer(pya.LayerInfo(999, 0, "changed"))
half = 1.5
for x, y in places.values():
    top.shapes(marker).insert(pya.DBox(x - half, y - half, x + half, y + half + 0.27))

# PICTURE
# Active areas show where cells are placed, under the markers.
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()
view.max_hier()
shown = {(11, 0): 0x707070, (999, 0): 0xff3030}
for layer in view.each_layer():
    key = (layer.source_layer, layer.source_datatype)
    layer.visible = key in shown
    if key in shown:
        layer.fill_color = shown[key]
        layer.frame_color = shown[key]
        layer.dither_pattern = 0
box = top.dbbox().enlarged(2, 2)
height = int(int(width) * box.height() / box.width())
view.save_image_with_options(out, int(width), height, 0, 1, 0, box, False)
print(f"picture: {len(places)} instances marked in {out}")
