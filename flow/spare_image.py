"""Layout picture with the spare clusters"""

import csv
import re

import pya

# Load the layout with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layer_properties)
view.max_hier()
view.set_config("text-visible", "false")

# Show the signal metals M2 to M7 alone
for node in view.each_layer():
    node.visible = bool(re.match(r"\s*(20|30|40|50|60|70)\s*/\s*0\s", node.name))
layout = view.cellview(0).layout()
top = layout.top_cell()
dbu = layout.dbu

# Draw each spare cluster's outline, 0.5 um clear of its cells, on a marker layer
boxes = {}
with open(spares) as listing:
    rows = csv.DictReader((line for line in listing if not line.startswith("#")), delimiter="\t")
    for row in rows:
        key = (row["region"], row["cluster"])
        x, y = float(row["x_um"]), float(row["y_um"])
        box = pya.DBox(x, y, x + 1.0, y + 0.27)
        boxes[key] = boxes[key] + box if key in boxes else box
marker = layout.layer(pya.LayerInfo(1000, 0, "spares"))
for box in boxes.values():
    top.shapes(marker).insert(box.enlarged(0.5, 0.5).to_itype(dbu))
print(f"spare image: {len(boxes)} clusters marked")

# Show the marker layer in solid red over the cells
node = pya.LayerPropertiesNode()
node.source = "1000/0@1"
node.name = "spare clusters"
node.fill_color = 0xFF2020
node.frame_color = 0xFF2020
node.dither_pattern = 0
node.width = 2
view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(output, 1400, 940)
print(f"spare image: wrote {output}")
