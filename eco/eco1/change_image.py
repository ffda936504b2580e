"""Picture of metal-only change 1"""

import csv
import re

import pya

# Load the layout with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layer_properties)
view.max_hier()
view.set_config("text-visible", "false")

# Show M1 to M4 and their vias alone, in grey under the marks
for node in view.each_layer():
    node.visible = bool(re.match(r"\s*(19|20|21|25|30|35|40)\s*/\s*0\s", node.name))
    if node.visible:
        node.fill_color = 0x505050
        node.frame_color = 0x707070
layout = view.cellview(0).layout()
top = layout.top_cell()
dbu = layout.dbu

# Mark the used spare cells in red and the changed wires in yellow
spare_marker = layout.layer(pya.LayerInfo(1000, 0, "used spares"))
wire_marker = layout.layer(pya.LayerInfo(1001, 0, "changed wires"))
area = None
with open(shapes) as listing:
    for row in csv.DictReader(listing, delimiter="\t"):
        box = pya.DBox(float(row["x1_um"]), float(row["y1_um"]), float(row["x2_um"]), float(row["y2_um"]))
        top.shapes(spare_marker if row["kind"] == "spare" else wire_marker).insert(box.to_itype(dbu))
        area = box if area is None else area + box
if area is None:
    raise SystemExit("change image: no shapes to mark")

for source, name, colour in (("1001/0@1", "changed wires", 0xFFE020), ("1000/0@1", "used spares", 0xFF2020)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 2
    view.insert_layer(view.end_layers(), node)

# Zoom onto the change with 8 um around it
view.set_config("background-color", "#000000")
die = top.dbbox()
view.zoom_box(area.enlarged(8, 8) & die)
view.save_image(output, 1000, 700)
print(f"change image: {area.width():.1f} x {area.height():.1f} um of changes, wrote {output}")
