# ===========================================================================
# layout_image.py  Placement picture of the tile, coloured by unit
# ===========================================================================

# Run as: klayout -zz -r flow/tile/layout_image.py -rd boxes=FILE -rd png=FILE

import pya

colours = {
    "die": 0x000000, "sram": 0x7f7f7f, "other": 0xc8c8c8,
    "u_banks": 0x1f77b4, "u_mac": 0xd62728, "u_post": 0x2ca02c,
    "u_store": 0xff7f0e, "u_seq": 0x9467bd, "u_reader": 0x8c564b,
    "u_out": 0xe377c2, "u_rx": 0x17becf, "pin": 0x000000,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("voc_tile")
layers = {}
for number, name in enumerate(colours):
    layers[name] = layout.layer(number + 1, 0, name)

with open(boxes) as lines:
    for line in lines:
        group, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        box = pya.DBox(x0, y0, x1, y1)
        if group == "die":
            outline = [pya.DPoint(x0, y0), pya.DPoint(x0, y1), pya.DPoint(x1, y1),
                       pya.DPoint(x1, y0), pya.DPoint(x0, y0)]
            top.shapes(layers[group]).insert(pya.DPath(outline, 0.4))
        elif group == "pin":
            top.shapes(layers[group]).insert(box.enlarged(0.3, 1.0))
        else:
            top.shapes(layers[group]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for name, index in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(name) + 1}/0"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 600, 592)
