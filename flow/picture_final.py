# Layout picture of the final block: signal and supply metal from the GDS,
# with the macro outlines and the die edge from the database.
# klayout -zz -r flow/picture_final.py -rd gds=GDS -rd boxes=BOXES -rd png=PNG
import pya

metals = [(20, "M2", 0x9ab8e0), (30, "M3", 0x7fc48a), (40, "M4", 0xe0b25c),
          (50, "M5", 0xc77dd6), (60, "M6", 0x6fc9c9), (70, "M7", 0xd96a6a)]

layout = pya.Layout()
layout.read(gds)
top = layout.cell("gju") or layout.top_cells()[0]
outline = layout.layer(1000, 0)
edge = layout.layer(1001, 0)
with open(boxes) as handle:
    for line in handle:
        kind, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        if kind == "macro":
            top.shapes(outline).insert(pya.DBox(x0, y0, x1, y1))
        elif kind == "die":
            top.shapes(edge).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                               pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.8))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for number, name, color in metals:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.name = name
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
for source, color in (("1000/0", 0x505050), ("1001/0", 0x000000)):
    props = pya.LayerPropertiesNode()
    props.source = source
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1
    props.width = 2
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 610)
print(f"picture written to {png}")
