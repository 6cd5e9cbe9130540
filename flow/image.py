import pya

colours = {
    "die": 0x808080, "tap": 0xd8d8d8, "cell": 0xb0b0b0, "flop": 0x3060c0, "gate": 0xe02020,
    "macro": 0xe09030, "blockage": 0xe0d000, "supply": 0x60a0e0, "pin": 0x000000,
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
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
    properties.frame_color = colour if kind not in ("cell", "tap") else 0x909090
    properties.dither_pattern = 1 if kind in ("die", "blockage", "supply") else 0
    properties.transparent = False
    properties.width = 2 if kind == "blockage" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(globals().get("width", 700)), int(globals().get("height", 700)))
