import pya

colours = {
    "c0": 0xffffff, "c1": 0xfff2a8, "c2": 0xffb040, "c3": 0xe83020, "c4": 0x700010, "macro": 0xc8c8c8,
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colours)}
with open(shapes) as file:
    for line in file:
        kind, *box = line.split()
        x1, y1, x2, y2 = (float(value) for value in box)
        top.shapes(layers[kind]).insert(pya.DBox(x1, y1, x2, y2))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind)}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 1 if kind == "macro" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(globals().get("width", 900)), int(globals().get("height", 620)))
