import os
import re
import sys

import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]
layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")

# ROUTED LAYOUT
# Only the drawn metal from M2 up is shown, in solid colours by layer, so that the picture shows the
# wires and the grid rather than the fill under them.
colours = {
    "M2": 0x4f81bd, "M3": 0x9bbb59, "M4": 0xf79646, "M5": 0x8064a2,
    "M6": 0x4bacc6, "M7": 0xc0504d, "M8": 0x7f7f7f, "M9": 0x404040,
}
view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    drawn = re.search(r"\b(M[2-9]) drawing$", properties.name)
    properties.visible = bool(drawn)
    if drawn:
        properties.fill_color = colours[drawn.group(1)]
        properties.frame_color = colours[drawn.group(1)]
        properties.dither_pattern = 0
        properties.transparent = False
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(png_file, 1200, 800)
print(f"picture: {png_file}")
