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
colours = {"M2": 0x3060d0, "M3": 0xd04040, "M4": 0x30a050, "M5": 0xe09020, "M6": 0x9040c0, "M7": 0x20a0b0}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    words = node.name.split()
    metal = words[-2] if len(words) >= 2 and words[-1] == "drawing" else ""
    node.visible = metal in colours
    if node.visible:
        node.fill_color = colours[metal]
        node.frame_color = colours[metal]
        node.dither_pattern = 0
    iterator.next()

view.zoom_fit()
view.save_image(picture, 720, 860)
