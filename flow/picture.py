import pya


def new_layout(name, count):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    layers = [layout.layer(index, 0) for index in range(count)]
    return layout, top, layers


def read_shapes(path, kinds, name):
    layout, top, layers = new_layout(name, len(kinds))
    layer_of = dict(zip(kinds, layers))
    with open(path) as file:
        for line in file:
            kind, *box = line.split()
            x1, y1, x2, y2 = (float(value) for value in box)
            top.shapes(layer_of[kind]).insert(pya.DBox(x1, y1, x2, y2))
    return layout


def save_view(layout, styles, out, width, height):
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")

    # layer styles in layer order
    for index, style in enumerate(styles):
        properties = pya.LayerPropertiesNode()
        properties.source = f"{index}/0"
        properties.fill_color = style["fill"]
        properties.frame_color = style.get("frame", style["fill"])
        properties.dither_pattern = style.get("dither", 0)
        properties.transparent = False
        properties.width = style.get("width", 0)
        view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    view.zoom_fit()
    view.save_image(out, width, height)
