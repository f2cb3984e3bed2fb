import pya

# signal metal faint, the ECO's new cells as solid black boxes with a margin,
# since a single cell is a few pixels wide at this scale
colors = {20: 0x9db0ff, 30: 0x9ad8a8, 40: 0xf0a0a0, 50: 0xf8d890, 60: 0xd8b0f0}
marker_layer = (1000, 0)
margin = 0.6

layout_object = pya.Layout()
layout_object.read(layout)
top = layout_object.top_cell()
marker = layout_object.layer(*marker_layer)
scale = 1.0 / layout_object.dbu
count = 0
with open(boxes) as handle:
    for line in handle:
        x0, y0, x1, y1 = (float(value) for value in line.split())
        box = pya.Box(round((x0 - margin) * scale), round((y0 - margin) * scale),
                      round((x1 + margin) * scale), round((y1 + margin) * scale))
        top.shapes(marker).insert(box)
        count += 1
if count == 0:
    raise RuntimeError("no ECO cells in " + boxes)

view = pya.LayoutView()
view.show_layout(layout_object, True)
view.set_config("background-color", "#ffffff")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    key = (node.source_layer, node.source_datatype)
    node.visible = (node.source_layer in colors and node.source_datatype == 0) or key == marker_layer
    if node.source_layer in colors:
        node.fill_color = colors[node.source_layer]
        node.frame_color = colors[node.source_layer]
        node.dither_pattern = 0
    elif key == marker_layer:
        node.fill_color = 0x000000
        node.frame_color = 0x000000
        node.dither_pattern = 0
    view.set_layer_properties(layers, node)
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
