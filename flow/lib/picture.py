import sys

import klayout.lay as lay

source, picture = sys.argv[1:3]
view = lay.LayoutView()
view.load_layout(source, False)
view.max_hier()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                   ("text-visible", "false"), ("inst-visible", "false")):
    view.set_config(key, value)

# ROUTING LAYERS
# M4 to M7 only. The lower layers are dense enough to hide the rest at this size, and the M8 and M9 straps cover
# the whole top.
colors = {40: 0xd62728, 50: 0x1f77b4, 60: 0xff7f0e, 70: 0x2ca02c}
view.clear_layers()
for number, color in colors.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.transparent = True
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(picture, 640, 640)
