# ------------------------------------------------------------------
# gds.py
# Final DEF streamed to GDS with the cells' layouts
# ------------------------------------------------------------------

# Run by KLayout in batch mode, with these variables given by -rd:
# def_file, tech_file (.lyt), lef_files, gds_files, allow_empty,
# out_file (all file lists separated by spaces).

import re
import sys

import pya

# ==================================================================
# DEF with the platform's layer map
# ==================================================================

# The technology's LEF paths count from the DEF's folder, so every LEF
# is named here by its full path instead. The memories' halos are
# placement blockages, which would otherwise come out on a mask layer.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ==================================================================
# Cell layouts
# ==================================================================

cell_layouts = pya.Layout()
for gds_file in gds_files.split():
    cell_layouts.read(gds_file)

# Only the LEF's macros are replaced. Via cells of the DEF stay.
macros = set()
for lef_file in lef_files.split():
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])

missing = []
for cell in layout.each_cell():
    if cell.name not in macros:
        continue
    source = cell_layouts.cell(cell.name)
    cell.clear()
    if source is None:
        if not re.fullmatch(allow_empty, cell.name):
            missing.append(cell.name)
        continue
    cell.copy_tree(source)

if missing:
    print("gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# ==================================================================
# Pins
# ==================================================================

# The DEF's pins arrive on each metal's pin datatype alone. They are
# copied to its drawing datatype, so that the top's wires join them.
pin_pairs = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name.endswith(".PIN"):
        drawing = layout.find_layer(info.name[:-len(".PIN")])
        if drawing is not None:
            pin_pairs[index] = drawing
for pin_layer, drawing_layer in pin_pairs.items():
    top.shapes(drawing_layer).insert(top.shapes(pin_layer))

layout.write(out_file)
print("gds: wrote %s, %d cells, pins copied on %d layers" % (out_file, layout.cells(), len(pin_pairs)))
