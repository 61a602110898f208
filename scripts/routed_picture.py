import os
import re
import sys

import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]
layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")

# ROUTED LAYOUT
# Only the drawn metal from M2 up is shown, so that the picture shows the wires and the grid rather
# than the fill under them.
view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
shown = re.compile(r"\bM[2-9] drawing$")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = bool(shown.search(properties.name))
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(png_file, 1200, 800)
print(f"picture: {png_file}")
