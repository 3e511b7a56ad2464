import os
import pya

build = os.environ["BUILD_DIR"]
stage = os.environ["STAGE"]

layout = pya.Layout()
top = layout.create_cell("karaka_sinc")
style = {
    "die": (0, 0x000000, 1),
    "core": (1, 0x808080, 1),
    "logic": (2, 0x4a90d9, 0),
    "buffer": (3, 0xe0a000, 0),
    "flop": (4, 0xd04040, 0),
    "tap": (5, 0xb0b0b0, 0),
    "macro": (6, 0x307030, 5),
    "pin": (7, 0x000000, 0),
}
layers = {kind: layout.layer(number, 0) for kind, (number, color, dither) in style.items()}

with open(os.path.join(build, stage + ".boxes")) as boxes:
    dbu = int(boxes.readline().split()[1])
    layout.dbu = 1.0 / dbu
    for line in boxes:
        kind, x1, y1, x2, y2 = line.split()
        top.shapes(layers[kind]).insert(pya.Box(int(x1), int(y1), int(x2), int(y2)))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, (number, color, dither) in style.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(build, stage + ".png"), 1600, 1000)
