# ------------------------------------------------------------------
# spare_image.py
# Picture of a level's spare cell clusters
# ------------------------------------------------------------------

# Run by KLayout in batch mode, with these variables given by -rd:
# def_file, lef_files (separated by spaces), out_file, pixels.

import re

import pya

# ==================================================================
# Readers
# ==================================================================

sizes = {}
for lef_file in lef_files.split():
    macro = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

with open(def_file) as handle:
    text = handle.read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) for value in re.findall(r"-?\d+", re.search(r"^DIEAREA[^;]*;", text, re.M).group(0))]
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
placement = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)

# ==================================================================
# Shapes
# ==================================================================

# Layers: die, standard cells, memories and partitions, spare cells,
# cluster frames and names. A cluster is named by the second part of
# its cells' names.
layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("spare_cells")
die_layer, cell_layer, macro_layer, spare_layer, frame_layer, name_layer = [
    layout.layer(number, 0) for number in range(1, 7)]

top.shapes(die_layer).insert(pya.Box(die[0], die[1], die[2], die[3]))
clusters = {}
for statement in section.split(";"):
    found = placement.search(statement)
    if not found:
        continue
    name, master, x, y, orientation = found.groups()
    if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu))
    if name.startswith("spare_"):
        cluster = name.split("_")[1]
        top.shapes(spare_layer).insert(box)
        clusters[cluster] = clusters.get(cluster, pya.Box()) + box
    elif width > 5.0:
        top.shapes(macro_layer).insert(box)
    else:
        top.shapes(cell_layer).insert(box)

# Frames stand 1 um clear of each cluster. A name goes above its frame,
# or else below or beside it, wherever it first covers no other name
# or frame.
margin = dbu
label_size = max(1.0, (die[2] - die[0]) / dbu / 70)
frames = [box.enlarged(margin, margin) for box in clusters.values()]
labels = []
for name, box in sorted(clusters.items()):
    frame = box.enlarged(margin, margin)
    top.shapes(frame_layer).insert(frame)
    width = round(len(name) * 0.8 * label_size * dbu)
    height = round(label_size * dbu)
    above = frame.top + margin // 2
    below = frame.bottom - margin // 2 - height
    places = [pya.Point(frame.left, above), pya.Point(frame.right - width, above),
              pya.Point(frame.left, below), pya.Point(frame.right - width, below),
              pya.Point(frame.right + margin // 2, frame.center().y - height // 2),
              pya.Point(frame.left - margin // 2 - width, frame.center().y - height // 2)]
    candidates = [pya.Box(place.x, place.y, place.x + width, place.y + height) for place in places]
    free = [box for box in candidates if not any(box.overlaps(other) for other in labels + frames)]
    label = (free + candidates)[0]
    labels.append(label)
    text = pya.Text(name, pya.Trans(label.left, label.bottom))
    text.size = height
    top.shapes(name_layer).insert(text)
print(f"spare image: {len(clusters)} clusters")

# ==================================================================
# Picture
# ==================================================================

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", str(label_size))
view.set_config("text-font", "2")
view.show_layout(layout, False)
view.clear_layers()
colours = {die_layer: 0x404040, cell_layer: 0xc8c8c8, macro_layer: 0x7fa7d0,
           spare_layer: 0xd01010, frame_layer: 0xd01010, name_layer: 0x000000}
for index, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if index in (die_layer, frame_layer) else 0
    properties.width = 2 if index == frame_layer else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

pixels = int(pixels)
height = round(pixels * (die[3] - die[1]) / (die[2] - die[0]))
area = pya.DBox(die[0] / dbu, die[1] / dbu, die[2] / dbu, die[3] / dbu).enlarged(label_size, label_size)
view.save_image_with_options(out_file, pixels, height, 0, 0, 0, area, False)
