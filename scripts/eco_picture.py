# ============================================================================
# eco_picture.py
# PNG picture of the area that an ECO changed
# ============================================================================
# Run as: klayout -zz -r scripts/eco_picture.py -rd gds=X.gds -rd lyp=X.lyp -rd boxes=X.boxes
#         -rd cells=eco_cells.txt -rd out=X.png -rd width=W -rd height=H

import pya

# New cells and their boxes
new_cells = set()
with open(cells) as handle:
    for line in handle:
        if line.strip():
            new_cells.add(line.split()[0])

found = []
with open(boxes) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] != "die" and fields[0] in new_cells:
            found.append(pya.DBox(*(float(value) for value in fields[2:6])))
if len(found) != len(new_cells):
    raise RuntimeError(f"{len(new_cells)} new cells listed, {len(found)} found in {boxes}")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.load_layer_props(lyp)
view.max_hier()

# The new cells are drawn as solid boxes on a layer of their own, over the
# routing of M2 to M4.
layout = view.cellview(index).layout()
top = layout.top_cell()
marker = layout.layer(250, 0)
area = pya.DBox()
for box in found:
    top.shapes(marker).insert(box)
    area += box

shown = {"M2", "M3", "M4"}
colours = {"M2": 0x8d99ae, "M3": 0x00798c, "M4": 0x30638e}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    words = node.name.replace("/", " ").split()
    node.visible = len(words) >= 4 and words[2] in shown and words[3] == "drawing"
    node.dither_pattern = 0
    if len(words) >= 3 and words[2] in colours:
        node.fill_color = colours[words[2]]
        node.frame_color = colours[words[2]]
    view.set_layer_properties(layers, node)
    layers.next()

node = pya.LayerPropertiesNode()
node.source = "250/0@1"
node.fill_color = 0xd1495b
node.frame_color = 0x000000
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)

view.zoom_box(area.enlarged(3, 3))
view.save_image(out, int(width), int(height))
