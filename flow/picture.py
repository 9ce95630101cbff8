import pya

colors = {"die": 0x000000, "macro": 0x8a8a8a, "tap": 0xc0c0c0, "cell": 0x3b6fb6, "flop": 0xd9822b}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("gju")
layers = {}
for number, kind in enumerate(colors):
    layers[kind] = layout.layer(number + 1, 0)

with open(boxes) as handle:
    for line in handle:
        kind, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        shape = pya.DBox(x0, y0, x1, y1)
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                                       pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.6))
        else:
            top.shapes(layers[kind]).insert(shape)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, color in colors.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{list(colors).index(kind) + 1}/0"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 610)
print(f"picture written to {png}")
