# vpu_top layout picture from outline boxes, drawn by klayout -zz
import os
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("vpu_top")
kinds = ["die", "macro", "blockage", "cell", "usage50", "usage70", "usage90", "overflow"]
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
with open(os.environ["TOP_IMAGE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
styles = {
    "die": (0x000000, 0xffffff, 1),
    "macro": (0x404040, 0xd8d8d8, 0),
    "blockage": (0xc04040, 0xf0a0a0, 2),
    "cell": (0x203080, 0x203080, 0),
    "usage50": (0xe0d040, 0xf0e060, 0),
    "usage70": (0xf09030, 0xf09030, 0),
    "usage90": (0xd03020, 0xd03020, 0),
    "overflow": (0x600000, 0x600000, 0),
}
for kind, (frame, fill, dither) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[kind]).layer}/0@{index + 1}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["TOP_IMAGE"], 800, 640)
