import sys

import klayout.lay as lay

# LAYOUT
source, layers, picture = sys.argv[1:4]
view = lay.LayoutView()
view.load_layout(source, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()

# Metal and via layers alone, so that the routing and the macros show at this size. Wells, diffusion and the
# cells' own layers would turn the picture grey.
shown = ("M1 ", "M2 ", "M3 ", "M4 ", "M5 ", "M6 ", "M7 ", "M8 ", "M9 ", "boundary")
for node in view.each_layer():
    node.visible = any(word in node.name for word in shown)
view.set_config("background-color", "#ffffff")
view.save_image(picture, 900, 900)
