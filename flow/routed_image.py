import sys

import klayout.db as db
import klayout.lay as lay

gds_file, boxes_file, png_file, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

# ROUTING LAYERS
# GDS numbers of the kit's layer map, drawn from M2 up so that upper layers
# stay on top.
metals = [
    ("M2", 20, 0x4080ff),
    ("M3", 30, 0x40c040),
    ("M4", 40, 0xe0a000),
    ("M5", 50, 0xe04040),
    ("M6", 60, 0xa040e0),
    ("M7", 70, 0x20b0b0),
]

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()

# MACRO OUTLINES
# The SRAMs have no layout in the kit, so their outlines come from the
# database.
macro_layer = layout.layer(235, 0)
die = None
for line in open(boxes_file):
    unit, *values = line.split()
    x0, y0, x1, y1 = map(int, values)
    if unit == "die":
        die = db.Box(x0, y0, x1, y1)
    elif unit == "macro":
        top.shapes(macro_layer).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
node = lay.LayerPropertiesNode()
node.source = "235/0"
node.fill_color = 0xd0d0d0
node.frame_color = 0x404040
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)
for name, number, colour in metals:
    node = lay.LayerPropertiesNode()
    node.source = "%d/0" % number
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-frame-visible", "false")
view.min_hier_levels = 0
view.max_hier_levels = 1
view.select_cell(top.cell_index(), 0)
view.zoom_box(db.DBox(die.left * 0.001 - 1, die.bottom * 0.001 - 1, die.right * 0.001 + 1, die.top * 0.001 + 1))
view.save_image(png_file, width, int(width * die.height() / die.width()))
