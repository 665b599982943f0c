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


# BLOCKS
# A hardened block's GDS is read apart and its top cell copied in. Its standard cells and vias are already
# defined here: a cell of the same name and the same shapes is referenced, and one whose shapes differ is
# copied under the block's prefix. Read straight into this layout, each such cell would get its shapes twice.
def shape_set(source_layout, cell):
    shapes = set()
    for index in source_layout.layer_indexes():
        info = source_layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.add((info.layer, info.datatype, str(shape)))
    return shapes


def copy_shapes(source_layout, source, target):
    for index in source_layout.layer_indexes():
        shapes = source.shapes(index)
        if not shapes.is_empty():
            target.shapes(layout.layer(source_layout.get_info(index))).insert(shapes)


def target_cell(source_layout, source, prefix, mapped):
    if source.cell_index() in mapped:
        return mapped[source.cell_index()]
    children = [target_cell(source_layout, source_layout.cell(instance.cell_index), prefix, mapped)
                for instance in source.each_inst()]
    existing = layout.cell(source.name)
    if existing is not None and not existing.is_empty() and not children \
            and not existing.child_instances() and shape_set(layout, existing) == shape_set(source_layout, source):
        mapped[source.cell_index()] = existing.cell_index()
        return existing.cell_index()
    name = source.name if existing is None or existing.is_empty() else prefix + "_" + source.name
    cell = layout.cell(name) or layout.create_cell(name)
    copy_shapes(source_layout, source, cell)
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapped[instance.cell_index]
        cell.insert(array)
    mapped[source.cell_index()] = cell.cell_index()
    return cell.cell_index()


for block_file in block_files.split():
    block_layout = pya.Layout()
    block_layout.read(block_file)
    block_top = block_layout.top_cell()
    if layout.cell(block_top.name) is None:
        print("error: %s defines %s, which the design does not place" % (block_file, block_top.name))
        sys.exit(1)
    target_cell(block_layout, block_top, block_top.name, {})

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
