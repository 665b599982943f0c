import re
import sys

import pya

# INPUTS
allowed_empty = re.compile(empty_cells) if empty_cells else None

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = True

# DESIGN
# The cells are read from the DEF with their LEF geometry, emptied, and filled again from the cell libraries'
# GDS, so that each keeps its name and stays an instance.
layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for cell_file in cell_files.split():
    layout.read(cell_file)

# PINS
# Pin shapes of the top cell are copied to the drawn layer of their metal, so that the wires of the level
# above meet metal wherever they reach a pin.
for info in [layout.get_info(index) for index in layout.layer_indexes()]:
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    pin = layout.layer(info)
    top.shapes(drawn).insert(top.shapes(pin))

# OUTPUT
# Only the tree of the top cell is written, which leaves out what the DEF reader made and nothing uses.
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top.name)
output_top.copy_tree(top)

# CHECKS
missing = []
for cell in output.each_cell():
    if cell.cell_index() == output_top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and not (allowed_empty and allowed_empty.fullmatch(cell.name)):
        missing.append(cell.name)
if missing:
    print("error: no layout for cells " + " ".join(sorted(missing)))
    sys.exit(1)

output.write(out_gds)
print("wrote %s: %d cells" % (out_gds, output.cells()))
