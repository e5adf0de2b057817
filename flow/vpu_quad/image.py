# vpu_quad layout picture from its GDS, drawn by klayout -zz:
# met1 to met4 of the routed block, the power straps included.
# QUAD_IMAGE_GDS is the GDS, QUAD_IMAGE the PNG to write.
import os
import pya

layout = pya.Layout()
layout.read(os.environ["QUAD_IMAGE_GDS"])
view = pya.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# sky130 GDS layer numbers, drawing purpose (20): met1 68, met2 69, met3 70,
# met4 71; every other layer is hidden
colors = {68: 0x3050c0, 69: 0xc03030, 70: 0x30a040, 71: 0xc09020}
view.add_missing_layers()
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    info = layout.get_info(props.layer_index())
    if info.datatype == 20 and info.layer in colors:
        props.frame_color = colors[info.layer]
        props.fill_color = colors[info.layer]
        props.dither_pattern = 1
        props.visible = True
    else:
        props.visible = False
    view.set_layer_properties(node, props)
    node.next()
view.max_hier()
view.zoom_fit()
cell = layout.top_cell()
box = cell.dbbox()
height = 800
width = int(height * box.width() / box.height())
view.save_image(os.environ["QUAD_IMAGE"], width, height)
