# ============================================================================
# gds_picture.py
# PNG picture of a routed GDS
# ============================================================================
# Run as: klayout -zz -r scripts/gds_picture.py -rd gds=X.gds -rd lyp=X.lyp -rd layer_names=M4,M5
#         -rd out=X.png -rd width=W -rd height=H

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.load_layer_props(lyp)
view.max_hier()

# Cell internals and rails hide the routing, so only the named metals are
# drawn, solid, with the outlines.
shown = set(layer_names.split(","))
colours = {"M2": 0x8d99ae, "M3": 0x00798c, "M4": 0x30638e, "M5": 0xd1495b,
           "M6": 0xedae49, "M7": 0x6a4c93, "M8": 0x2a9d8f, "M9": 0x264653}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    words = node.name.replace("/", " ").split()
    node.visible = len(words) >= 4 and words[2] in shown and words[3] == "drawing" \
        or node.source_layer == 235
    node.dither_pattern = 1 if node.source_layer == 235 else 0
    if len(words) >= 3 and words[2] in colours:
        node.fill_color = colours[words[2]]
        node.frame_color = colours[words[2]]
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
view.save_image(out, int(width), int(height))
