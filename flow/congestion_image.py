import re
import sys

import klayout.db as db
import klayout.lay as lay

report_file, boxes_file, png_file, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

# OVERFLOW BANDS
# Routing cells of the global router's congestion report, by their overflow
# in tracks, horizontal and vertical added. The router writes at most 10,000
# cells of each direction, so a map of a badly congested run is not complete.
bands = [(2, 0xffe080), (5, 0xffa040), (10, 0xe03020), (1e9, 0x600000)]
entry = re.compile(r"comment: capacity:\d+ usage:\d+ \w+:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")

cells = {}
for overflow, x0, y0, x1, y1 in entry.findall(open(report_file).read()):
    key = (x0, y0, x1, y1)
    cells[key] = cells.get(key, 0) + int(overflow)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = [layout.layer(index + 1, 0) for index in range(len(bands))]
for (x0, y0, x1, y1), overflow in cells.items():
    for index, (limit, colour) in enumerate(bands):
        if overflow <= limit:
            break
    top.shapes(layers[index]).insert(db.DBox(float(x0), float(y0), float(x1), float(y1)))

# MACRO OUTLINES
outline = layout.layer(100, 0)
die = None
for line in open(boxes_file):
    unit, *numbers = line.split()
    box = db.Box(*map(int, numbers))
    if unit == "die":
        die = box
        top.shapes(outline).insert(box)
    elif unit == "macro":
        top.shapes(outline).insert(box)

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, (limit, colour) in enumerate(bands):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0" % (index + 1)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = lay.LayerPropertiesNode()
node.source = "100/0"
node.frame_color = 0x2040c0
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(db.DBox(die.left * 0.001 - 1, die.bottom * 0.001 - 1, die.right * 0.001 + 1, die.top * 0.001 + 1))
view.save_image(png_file, width, int(width * die.height() / die.width()))
