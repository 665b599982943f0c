import re

import pya

# LAYOUT
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = True
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.instance_property_name = 1
layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# CHANGED CELLS
# Each added or resized cell gets a marker box of 2 um at its origin, larger than the cell, so that it shows
# at the die's scale. Macros and the die get outlines.
changed = set()
with open(changes) as file:
    for line in file:
        match = re.match(r"^(added|resized)\s+(\S+)", line)
        if match:
            changed.add(match.group(2))

marker = layout.layer(1000, 0)
macros = layout.layer(1001, 0)
die = layout.layer(1002, 0)
grow = int(1.0 / layout.dbu)
found = 0
for instance in top.each_inst():
    name = instance.property(1)
    box = instance.bbox()
    if name in changed:
        origin = instance.trans.disp
        top.shapes(marker).insert(pya.Box(origin.x, origin.y, origin.x, origin.y).enlarged(grow, grow))
        found += 1
    elif instance.cell.name.startswith("fakeram"):
        top.shapes(macros).insert(pya.Path([box.p1, pya.Point(box.left, box.top), box.p2,
                                            pya.Point(box.right, box.bottom), box.p1], grow // 4))
outline = top.bbox()
top.shapes(die).insert(pya.Path([outline.p1, pya.Point(outline.left, outline.top), outline.p2,
                                 pya.Point(outline.right, outline.bottom), outline.p1], grow // 2))

# PICTURE
# The first layer in the list is drawn on top.
view = pya.LayoutView()
view.load_layout_by_object = None
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = top.name
view.max_hier()
for layer, colour, fill in ((marker, 0xff3030, True), (macros, 0xb0b0b0, False), (die, 0xf0f0f0, False)):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(out_png, int(width), int(int(width) * top.bbox().height() / top.bbox().width()))
print("%s: %d of %d changed cells marked" % (out_png, found, len(changed)))
