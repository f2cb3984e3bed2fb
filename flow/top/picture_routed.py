import pya

# signal metal only, M2 to M7, without the rails and the M8 and M9 mesh
colors = {20: 0x4060ff, 30: 0x20b040, 40: 0xe03030, 50: 0xf0a000, 60: 0xa040e0, 70: 0x20a0a0}

view = pya.LayoutView()
view.load_layout(layout, True)
view.set_config("background-color", "#ffffff")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    node.visible = node.source_layer in colors and node.source_datatype == 0
    if node.visible:
        node.fill_color = colors[node.source_layer]
        node.frame_color = colors[node.source_layer]
        node.dither_pattern = 0
    view.set_layer_properties(layers, node)
    layers.next()
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
width = 1400
view.save_image(png, width, round(width * box.height() / box.width()))
