import sys

import klayout.db as db
import klayout.lay as lay

gds, layer_properties, picture = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()

# signal metals only, so the picture shows the routing over the macros rather than
# the cells' own shapes and the supply straps
shown = {f"M{number}" for number in range(2, 8)}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    words = node.name.split()
    node.visible = len(words) >= 2 and words[-2] in shown and words[-1] == "drawing"
    iterator.next()

view.zoom_fit()
view.save_image(picture, 720, 860)
