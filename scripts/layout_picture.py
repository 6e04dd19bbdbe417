# ============================================================================
# layout_picture.py
# PNG picture of a placement, coloured by unit
# ============================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd boxes=X.txt -rd out=X.png -rd width=W -rd height=H

import re
import pya

# Unit colours, first match wins
groups = [
    (r"^u_ch\d$|^u_ch\d/", 0x9aa5b1),
    (r"engine\[\d+\]\.u_engine\.u_acs|u_acs", 0xd1495b),
    (r"engine\[\d+\]\.u_engine|u_engine", 0xedae49),
    (r"u_feed", 0x00798c),
    (r"u_store|u_start|u_return|u_targets", 0x30638e),
    (r"u_reorder", 0x00798c),
    (r"u_checker|u_pattern", 0xd1495b),
    (r"u_statistics|u_adaptation", 0xedae49),
    (r"u_ingress|u_dealer|u_valid_delay|pipe", 0x30638e),
    (r"u_host|u_clock|u_timebase|u_reset|u_gate", 0x6a4c93),
    (r"", 0x8d99ae),
]
macro_colour = 0x222222

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer_for(colour):
    if colour not in layers:
        layers[colour] = layout.layer(len(layers) + 1, 0)
    return layers[colour]


die = None
with open(boxes) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
            continue
        name, kind = fields[0], fields[1]
        x0, y0, x1, y1 = (float(value) for value in fields[2:6])
        if kind.startswith("BLOCK"):
            colour = macro_colour
        else:
            colour = next(c for pattern, c in groups if re.search(pattern, name))
        top.shapes(layer_for(colour)).insert(pya.DBox(x0, y0, x1, y1))

outline = layout.layer(100, 0)
top.shapes(outline).insert(pya.DBox(*die))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, True)
view.max_hier()
view.clear_layers()
for colour, layer in list(layers.items()) + [(0x000000, outline)]:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if layer != outline else 1
    view.insert_layer(view.end_layers(), node)
view.zoom_box(pya.DBox(*die).enlarged(2, 2))
view.save_image(out, int(width), int(height))
