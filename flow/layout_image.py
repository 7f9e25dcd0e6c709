"""Picture of a floorplan or placement from the boxes that flow/layout_boxes.tcl writes."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]
# with "zoom", the picture shows the highlighted cells and 5 um around them
zoom = len(sys.argv) > 3 and sys.argv[3] == "zoom"

# kind: layer, fill colour, stipple (0 solid, 1 hollow)
styles = {
    "die": (1, 0x000000, 1),
    "macro": (2, 0x8c8c8c, 0),
    "cell": (3, 0x5b7fc7, 0),
    "flop": (4, 0x2f9e5b, 0),
    "tap": (5, 0xb0b0b0, 0),
    "strap": (6, 0xc8702c, 0),
    "pin": (7, 0xd01010, 0),
    "new": (8, 0xe0119d, 0),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("jiangxi_cal")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in styles.items()}
highlighted = db.DBox()
with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        if kind == "pin":
            # widen pins so that they show at this scale
            x0, y0, x1, y1 = x0 - 0.4, y0 - 0.4, x1 + 0.4, y1 + 0.4
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
        if kind == "new":
            highlighted += db.DBox(x0, y0, x1, y1)
if zoom and highlighted.empty():
    sys.exit("layout_image.py: zoom asked for, but no cell is highlighted")
scratch = picture + ".oas"
layout.write(scratch)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch, True)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    for kind, (number, color, pattern) in styles.items():
        if properties.source_layer == number:
            properties.fill_color = color
            properties.frame_color = color
            properties.dither_pattern = pattern
            properties.transparent = kind == "strap"
            properties.width = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
if zoom:
    view.zoom_box(highlighted.enlarged(5, 5))
    view.save_image(picture, 1200, int(1200 * (highlighted.height() + 10) / (highlighted.width() + 10)))
else:
    view.zoom_fit()
    view.save_image(picture, 1600, 680)
os.remove(scratch)
