import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_cell_outlines = True
placed = pya.Layout()
placed.read(layout, options)
top = placed.top_cell()

# one flat layer for each kind of cell
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("placed")
kinds = [
    ("macro", "#3060c0", lambda name: name.startswith("fakeregfile")),
    ("flop", "#d04040", lambda name: name.startswith(("SDF", "DFF"))),
    ("clock gate", "#20a020", lambda name: name.startswith(("ICG", "NOR2x2"))),
    ("buffer", "#e0a020", lambda name: name.startswith(("BUF", "HB", "INV"))),
    ("tap", "#909090", lambda name: name.startswith("TAPCELL")),
    ("logic", "#a0b8d0", lambda name: True),
]
layers = [picture.layer(index, 0) for index in range(len(kinds))]
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    for index, (kind, colour, matches) in enumerate(kinds):
        if matches(name):
            canvas.shapes(layers[index]).insert(instance.bbox())
            break
outline = picture.layer(len(kinds), 0)
canvas.shapes(outline).insert(pya.Box(top.bbox()))

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, (kind, colour, matches) in enumerate(kinds + [("die", "#000000", None)]):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % index
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0 if kind != "die" else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1800, 860)
