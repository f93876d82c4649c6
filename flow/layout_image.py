import pya

view = pya.LayoutView()
view.load_layout(layout, False)
view.load_layer_props(layers)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# M4 to M7 routing and straps in solid colours of their own, within the die outline.
# The kit's palette is too pale at this scale.
colours = {40: 0x3050c0, 50: 0xc03030, 60: 0x30a040, 70: 0xe09020, 235: 0x000000}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    layer = properties.source_layer
    properties.visible = layer in colours and properties.source_datatype == 0
    if properties.visible:
        properties.fill_color = colours[layer]
        properties.frame_color = colours[layer]
        properties.dither_pattern = 1 if layer == 235 else 0
        properties.transparent = False
    node.next()

view.max_hier()
view.zoom_fit()
view.save_image(image, 1800, 860)
