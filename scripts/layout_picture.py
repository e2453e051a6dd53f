import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

boxes_file, png = sys.argv[1], sys.argv[2]

# KINDS
# Drawn in this order, each with its fill colour.
kinds = {
  "die": 0x202020, "blockage": 0x603030, "block": 0x304060, "macro": 0x9090a0,
  "cell": 0x2e8b57, "buffer": 0xd0a020, "flop": 0x4080ff, "spare": 0xff40ff, "pin": 0xff4040,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds, 1)}

with open(boxes_file) as lines:
  for line in lines:
    kind, *numbers = line.split()
    x0, y0, x1, y1 = (float(number) for number in numbers)
    top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

# The view reads the boxes back from a scratch file.
scratch = os.path.join(tempfile.mkdtemp(), "boxes.oas")
layout.write(scratch)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(scratch, True)
colours = {layout.get_info(layers[kind]).layer: (kind, colour) for kind, colour in kinds.items()}
node = view.begin_layers()
while not node.at_end():
  properties = node.current()
  kind, colour = colours[properties.source_layer]
  properties.fill_color = colour
  properties.frame_color = 0xc0c0c0 if kind == "die" else colour
  properties.dither_pattern = 1 if kind in ("die", "blockage") else 0
  node.next()
view.max_hier()
view.zoom_fit()
outline = top.dbbox()
width = 640
view.save_image(png, width, round(width * outline.height() / outline.width()))
