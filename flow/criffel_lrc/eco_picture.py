"""PNG of the wiring that a metal-only change adds and removes, over the
changed layout: klayout -zz -r eco_picture.py -rd before=GDS -rd after=GDS
-rd png=.. -rd box="x0 y0 x1 y1" (um).

Metal1 to Metal4 of the top cell are drawn dim, the wiring that only the
new layout holds in green and the wiring that only the old one held in red.
"""

import pya

METALS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0)}
VIAS = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0)}

old = pya.Layout()
old.read(before)
new = pya.Layout()
new.read(after)
x0, y0, x1, y1 = (float(value) for value in box.split())
window = pya.Box(pya.DBox(x0, y0, x1, y1).to_itype(new.dbu))

picture = pya.Layout()
picture.dbu = new.dbu
top = picture.create_cell("eco")
added = picture.layer(pya.LayerInfo(1001, 0, "ADDED"))
removed = picture.layer(pya.LayerInfo(1002, 0, "REMOVED"))
for name, (layer, datatype) in list(METALS.items()) + list(VIAS.items()):
    old_region = pya.Region(old.top_cell().begin_shapes_rec(old.layer(layer, datatype))) & pya.Region(window)
    new_region = pya.Region(new.top_cell().begin_shapes_rec(new.layer(layer, datatype))) & pya.Region(window)
    if name in METALS:
        top.shapes(picture.layer(pya.LayerInfo(layer, datatype, name))).insert(new_region)
    top.shapes(added).insert(new_region - old_region)
    top.shapes(removed).insert(old_region - new_region)

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.add_missing_layers()
for layer in view.each_layer():
    name = layer.source.upper()
    if "ADDED" in name:
        layer.fill_color = layer.frame_color = 0x20e040
        layer.dither_pattern = 0
    elif "REMOVED" in name:
        layer.fill_color = layer.frame_color = 0xff3030
        layer.dither_pattern = 0
    else:
        layer.fill_color = layer.frame_color = 0x404858
        layer.dither_pattern = 1
view.set_config("background-color", "#000000")
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(png, 1600, 960)
