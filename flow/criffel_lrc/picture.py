"""PNG of a DEF with its LEF views: klayout -zz -r picture.py -rd def=.. -rd lefs=.. -rd png=.. [-rd wires=1].

Without wires only the cells, blocks, blockages and pins show.
"""

import pya

show_wires = globals().get("wires", "0") != "0"

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_routing_blockages = True
config.produce_special_routing = show_wires
config.produce_regions = False
config.produce_via_geometry = show_wires

layout = pya.Layout()
layout.read(globals()["def"], options)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
for layer in view.each_layer():
    name = layer.source.upper()
    if "OUTLINE" in name:
        layer.fill_color = 0x5070a0
        layer.frame_color = 0x8090c0
        layer.dither_pattern = 0 if not show_wires else 1
        layer.transparent = True
    elif "BLK" in name or "BLOCKAGE" in name:
        layer.frame_color = 0xff2020
        layer.fill_color = 0xff2020
        layer.dither_pattern = 1
    elif not show_wires and "PIN" not in name and "LABEL" not in name:
        layer.visible = False
view.zoom_fit()
box = layout.top_cell().dbbox()
view.save_image(png, 2000, int(2000 * box.height() / box.width()))
