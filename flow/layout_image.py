import pya

view = pya.LayoutView()
view.load_layout(layout, False)
view.load_layer_props(layers)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# routing layers only, the supply mesh above them hides the rest
shown = {19, 20, 30, 40, 50, 60, 70, 100, 235}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    properties.visible = properties.source_layer in shown
    node.next()

view.max_hier()
view.zoom_fit()
view.save_image(image, 1800, 860)
