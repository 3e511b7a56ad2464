import os
import pya

gds = os.environ["GDS"]
picture = os.environ["PICTURE"]

# ROUTING LAYERS
# GDS numbers of the kit's layer map, the lowest drawn first and palest,
# since M2 holds the rails of every row. M8 and M9 carry only the supply
# straps, which would cover the rest, and are left out.
metals = [
    ("M2", 20, 0xc8d8f0),
    ("M3", 30, 0x40a040),
    ("M4", 40, 0xd04040),
    ("M5", 50, 0xe0a000),
    ("M6", 60, 0x9050c0),
    ("M7", 70, 0x20a0a0),
]

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for name, number, color in metals:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(picture, 1600, 1000)
