# Layout picture of release 1.3 with the cells that the ECO added marked in red:
# klayout -zz -r scripts/mask_image.py -rd gds=FILE -rd def_file=FILE -rd start_cells=FILE \
#   -rd layers=LYP -rd image=FILE -rd detail=FILE
import re

import pya

shown = {"Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}

with open(start_cells) as handle:
    start = set(line.strip() for line in handle if line.strip())

# New cells from the final DEF
units = 1000
added = []
with open(def_file) as handle:
    text = handle.read()
found = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if found:
    units = int(found.group(1))
section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
for found in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M):
    name, master, x, y = found.groups()
    if name in start or master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        continue
    added.append((int(x) / units, int(y) / units))
if not added:
    raise SystemExit("mask_image: no added cell found in the DEF")

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Each added cell is drawn as a 6 um square on a marker layer, so that it shows at the scale of
# the whole strip.
marker = layout.layer(pya.LayerInfo(1000, 0, "added"))
for x, y in added:
    top.shapes(marker).insert(pya.DBox(x - 1.0, y - 1.0, x + 5.0, y + 5.0))

# The metal in grey, so that the marks stand out
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    name = (props.name or "").split(".")
    props.visible = len(name) == 2 and name[0] in shown and name[1] == "drawing"
    props.fill_color = 0xc8c8c8
    props.frame_color = 0xc8c8c8
    node.next()
props = pya.LayerPropertiesNode()
props.source = "1000/0@1"
props.fill_color = 0xd00000
props.frame_color = 0xd00000
props.dither_pattern = 0
props.name = "added cells"
view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image, 1500, 320)

# Detail of the hub, around the median of the added cells, over the full height of the strip
xs = sorted(x for x, y in added)
middle = xs[len(xs) // 2]
box = top.dbbox()
view.zoom_box(pya.DBox(middle - 600, box.bottom, middle + 600, box.top))
view.save_image(detail, 1250, 1000)
print(f"mask_image: {len(added)} added cells marked")
