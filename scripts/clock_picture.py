# ============================================================================
# clock_picture.py
# PNG picture of the clock tree over the floorplan
# ============================================================================
# Run as: klayout -zz -r scripts/clock_picture.py -rd tree=X.txt -rd out=X.png -rd width=W

import pya

# Kind, colour, line width in pixels, buffer square in pixels, legend text
kinds = [
    ("local",  0xaebfd0, 1, 2, "local trees"),
    ("branch", 0x2a9d8f, 1, 4, "cluster branches"),
    ("arm",    0x30638e, 2, 6, "arms"),
    ("spine",  0x6a4c93, 3, 7, "spines"),
    ("trunk",  0xd1495b, 3, 7, "trunk and partition branches"),
]
macro_fill  = 0xd4d4d4
macro_frame = 0x8a8a8a

# ----------------------------------------------------------------------------
# Read the dump
# ----------------------------------------------------------------------------

die = None
macros = []
connections = {kind[0]: [] for kind in kinds}
with open(tree) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "die":
            die = pya.DBox(*(float(value) for value in fields[1:5]))
        elif fields[0] == "macro":
            macros.append((fields[1], pya.DBox(*(float(value) for value in fields[2:6]))))
        else:
            connections[fields[0]].append([float(value) for value in fields[1:5]])
if die is None:
    raise RuntimeError(f"{tree} has no die line")

# ----------------------------------------------------------------------------
# Scale
# ----------------------------------------------------------------------------

# The legend sits in a strip below the die, so the height follows the width.
pixels_wide = int(width)
margin = 0.02 * die.width()
micron_per_pixel = (die.width() + 2 * margin) / pixels_wide

# Text is drawn in the view's own font, about 12 pixels a character at size 2.
# Legend entries wrap onto as many lines as the width needs.
font_size = 2 if pixels_wide >= 1200 else 0
character_pixels = 12 if font_size == 2 else 8
line_pixels = 2 * character_pixels + 4
entries = [("macro", macro_fill, 0, 8, "partitions and SRAMs")] + list(reversed(kinds))
places = []
column, line = 0, 0
for entry in entries:
    entry_pixels = 36 + (len(entry[4]) + 4) * character_pixels
    if column > 0 and column + entry_pixels > 0.96 * pixels_wide:
        column, line = 0, line + 1
    places.append((column, line))
    column += entry_pixels
legend_height = ((line + 1) * line_pixels + 16) * micron_per_pixel
view_box = pya.DBox(die.left - margin, die.bottom - margin - legend_height,
                    die.right + margin, die.top + margin)
pixels_high = int(round(view_box.height() / micron_per_pixel))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
styles = []


def new_layer(fill, frame, line_width, dither):
    layer = layout.layer(len(styles) + 1, 0)
    styles.append((layer, fill, frame, line_width, dither))
    return layer


def square(x, y, pixels):
    half = 0.5 * pixels * micron_per_pixel
    return pya.DBox(x - half, y - half, x + half, y + half)


# ----------------------------------------------------------------------------
# Macros and die
# ----------------------------------------------------------------------------

labels = []
macro_layer = new_layer(macro_fill, macro_frame, 1, 0)
for name, box in macros:
    top.shapes(macro_layer).insert(box)
    if "." not in name:
        label = pya.DText(name, box.center().x, box.center().y)
        label.halign = pya.HAlign.HAlignCenter
        labels.append(label)

die_layer = new_layer(0x000000, 0x000000, 2, 1)
top.shapes(die_layer).insert(die)

# ----------------------------------------------------------------------------
# Connections, faint kinds first
# ----------------------------------------------------------------------------

def crosses_macro(x0, y0, x1, y1):
    for name, box in macros:
        inner = box.enlarged(-0.5, -0.5)
        if min(x0, x1) < inner.right and max(x0, x1) > inner.left \
                and min(y0, y1) < inner.top and max(y0, y1) > inner.bottom:
            return True
    return False


# Every connection is drawn as an L, horizontal from the driver first unless
# only the other corner keeps both legs off the macros.
wire_layers = {}
for kind, colour, line_width, buffer_pixels, text in kinds:
    wire_layers[kind] = new_layer(colour, colour, line_width, 1)
    for x0, y0, x1, y1 in connections[kind]:
        corner = (x1, y0)
        if (crosses_macro(x0, y0, x1, y0) or crosses_macro(x1, y0, x1, y1)) \
                and not (crosses_macro(x0, y0, x0, y1) or crosses_macro(x0, y1, x1, y1)):
            corner = (x0, y1)
        top.shapes(wire_layers[kind]).insert(pya.DEdge(x0, y0, *corner))
        top.shapes(wire_layers[kind]).insert(pya.DEdge(*corner, x1, y1))

for kind, colour, line_width, buffer_pixels, text in kinds:
    buffer_layer = new_layer(colour, colour, 1, 0)
    drivers = {(x0, y0) for x0, y0, x1, y1 in connections[kind]}
    for x, y in drivers:
        top.shapes(buffer_layer).insert(square(x, y, buffer_pixels))

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

sample = 30 * micron_per_pixel
for (kind, colour, line_width, buffer_pixels, text), (column, line) in zip(entries, places):
    x = die.left + column * micron_per_pixel
    legend_y = die.bottom - margin - (8 + (line + 0.5) * line_pixels) * micron_per_pixel
    if kind == "macro":
        top.shapes(macro_layer).insert(pya.DBox(x, legend_y - 5 * micron_per_pixel,
                                                x + sample, legend_y + 5 * micron_per_pixel))
    else:
        top.shapes(wire_layers[kind]).insert(pya.DEdge(x, legend_y, x + sample, legend_y))
    label = pya.DText(text, x + sample + 6 * micron_per_pixel, legend_y)
    labels.append(label)

# Labels go on the last layer, because larger text is hidden under any fill
# drawn after it. The white frame hides the text origin marks.
text_layer = new_layer(0xffffff, 0xffffff, 1, 0)
for label in labels:
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", str(font_size))
view.show_layout(layout, True)
view.max_hier()
view.clear_layers()

for layer, fill, frame, line_width, dither in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.width = line_width
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.zoom_box(view_box)
view.save_image(out, pixels_wide, pixels_high)
