# ============================================================================
# ir_picture.py
# PNG heat map of static IR drop on one rail
# ============================================================================
# Run as: klayout -zz -r scripts/ir_picture.py -rd voltages=VDD.voltage.csv -rd out=X.png -rd width=W
#         [-rd boxes=X.txt] [-rd maximum=3] [-rd cell=2] [-rd nominal=0.63]

import csv
import pya

settings = globals()
nominal = float(settings.get("nominal", 0.63))
maximum = float(settings.get("maximum", 3.0))
cell = float(settings.get("cell", 2.0))
boxes = settings.get("boxes", "")

# Colour scale from no drop to the maximum, above which cells saturate
nodes = [0x2c7bb6, 0x00a6ca, 0x90eb9d, 0xf9d057, 0xf29e2e, 0xd7191c]
steps = 40
macro_frame = 0x333333

# ----------------------------------------------------------------------------
# Read the voltages
# ----------------------------------------------------------------------------

# Ground terminals bounce up from 0 V, supply terminals drop from nominal.
points = []
rail = None
with open(voltages, newline="") as handle:
    reader = csv.DictReader(handle)
    missing = {"Instance", "Terminal", "X location", "Y location", "Voltage"} - set(reader.fieldnames or [])
    if missing:
        raise RuntimeError(f"{voltages} lacks columns {sorted(missing)}")
    for row in reader:
        rail = rail or row["Terminal"]
        voltage = float(row["Voltage"])
        ground = row["Terminal"].upper() in ("VSS", "GND")
        drop = voltage if ground else nominal - voltage
        points.append((float(row["X location"]), float(row["Y location"]),
                       100.0 * drop / nominal, row["Instance"]))
if not points:
    raise RuntimeError(f"{voltages} has no rows")

# ----------------------------------------------------------------------------
# Die and macros
# ----------------------------------------------------------------------------

die = None
macros = []
if boxes:
    with open(boxes) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die":
                die = pya.DBox(*(float(value) for value in fields[1:5]))
            elif fields[0] == "macro":
                macros.append(pya.DBox(*(float(value) for value in fields[2:6])))
            elif len(fields) >= 6 and fields[1].startswith("BLOCK"):
                macros.append(pya.DBox(*(float(value) for value in fields[2:6])))
if die is None:
    die = pya.DBox(min(p[0] for p in points), min(p[1] for p in points),
                   max(p[0] for p in points), max(p[1] for p in points))

# ----------------------------------------------------------------------------
# Worst drop per cell
# ----------------------------------------------------------------------------

worst_cells = {}
for x, y, percent, instance in points:
    key = (int((x - die.left) // cell), int((y - die.bottom) // cell))
    if percent > worst_cells.get(key, float("-inf")):
        worst_cells[key] = percent
worst = max(points, key=lambda point: point[2])


def colour_at(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(nodes) - 1)
    index = min(int(fraction), len(nodes) - 2)
    weight = fraction - index
    low, high = nodes[index], nodes[index + 1]
    colour = 0
    for shift in (16, 8, 0):
        channel = (1 - weight) * ((low >> shift) & 0xff) + weight * ((high >> shift) & 0xff)
        colour |= int(round(channel)) << shift
    return colour


# ----------------------------------------------------------------------------
# Scale
# ----------------------------------------------------------------------------

pixels_wide = int(width)
margin = 0.02 * die.width()
micron_per_pixel = (die.width() + 2 * margin) / pixels_wide

# Text is drawn in the view's own font, about 12 pixels a character at size 2
font_size = 2 if pixels_wide >= 1200 else 0
character_pixels = 12 if font_size == 2 else 8
line_pixels = 2 * character_pixels + 4
bar_pixels = min(400, int(0.4 * pixels_wide))

title = f"{rail} drop in % of {nominal:g} V, worst of each {cell:g} um cell"
worst_instance = worst[3].replace("\\", "")
worst_text = f"worst {worst[2]:.2f} % at ({worst[0]:.1f}, {worst[1]:.1f}) um, {worst_instance}"

# The two summary lines go beside the colour bar where they fit, else below it.
summary_pixels = max(len(title), len(worst_text)) * character_pixels
beside = bar_pixels + 6 * character_pixels + summary_pixels < 0.96 * pixels_wide
legend_height = (36 + (1 if beside else 3) * line_pixels) * micron_per_pixel
view_box = pya.DBox(die.left - margin, die.bottom - margin - legend_height,
                    die.right + margin, die.top + margin)
pixels_high = int(round(view_box.height() / micron_per_pixel))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_drop")
styles = []


def new_layer(fill, frame, line_width, dither):
    layer = layout.layer(len(styles) + 1, 0)
    styles.append((layer, fill, frame, line_width, dither))
    return layer


# ----------------------------------------------------------------------------
# Heat map
# ----------------------------------------------------------------------------

step_layers = [new_layer(colour_at((step + 0.5) / steps), colour_at((step + 0.5) / steps), 1, 0)
               for step in range(steps)]
for (column, row), percent in worst_cells.items():
    step = min(int(percent / maximum * steps), steps - 1) if percent > 0 else 0
    x0 = die.left + column * cell
    y0 = die.bottom + row * cell
    top.shapes(step_layers[step]).insert(pya.DBox(x0, y0, x0 + cell, y0 + cell))

macro_layer = new_layer(macro_frame, macro_frame, 1, 1)
for box in macros:
    top.shapes(macro_layer).insert(box)

die_layer = new_layer(0x000000, 0x000000, 2, 1)
top.shapes(die_layer).insert(die)

# Worst point as a cross
marker_layer = new_layer(0x000000, 0x000000, 2, 1)
arm = 6 * micron_per_pixel
top.shapes(marker_layer).insert(pya.DEdge(worst[0] - arm, worst[1] - arm, worst[0] + arm, worst[1] + arm))
top.shapes(marker_layer).insert(pya.DEdge(worst[0] - arm, worst[1] + arm, worst[0] + arm, worst[1] - arm))

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

def below_die(pixels):
    return die.bottom - margin - pixels * micron_per_pixel


labels = []
bar_left = die.left
bar_width = bar_pixels * micron_per_pixel
bar_top = below_die(12)
bar_bottom = below_die(28)
for step in range(steps):
    x0 = bar_left + step * bar_width / steps
    top.shapes(step_layers[step]).insert(pya.DBox(x0, bar_bottom, x0 + bar_width / steps, bar_top))
top.shapes(die_layer).insert(pya.DBox(bar_left, bar_bottom, bar_left + bar_width, bar_top))

tick_y = below_die(30 + 0.5 * line_pixels)
for fraction in (0.0, 0.5, 1.0):
    value = fraction * maximum
    text = f"{value:g} %" if fraction < 1.0 else f"{value:g} % and over"
    label = pya.DText(text, bar_left + fraction * bar_width, tick_y)
    label.halign = [pya.HAlign.HAlignLeft, pya.HAlign.HAlignCenter, pya.HAlign.HAlignRight][int(2 * fraction)]
    labels.append(label)

if beside:
    summary_x = bar_left + bar_width + 6 * character_pixels * micron_per_pixel
    labels.append(pya.DText(title, summary_x, below_die(20)))
    labels.append(pya.DText(worst_text, summary_x, tick_y))
else:
    labels.append(pya.DText(title, bar_left, below_die(30 + 1.5 * line_pixels)))
    labels.append(pya.DText(worst_text, bar_left, below_die(30 + 2.5 * line_pixels)))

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
print(worst_text)
