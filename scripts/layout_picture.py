# Layout picture of a DEF on the flow's LEFs, for klayout -zz
#   klayout -zz -r scripts/layout_picture.py -rd layout=X.def -rd lefs="a.lef b.lef" -rd png=out.png
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("cell-box-visible", "false")

# Each instance's box on a layer of its own: standard cells, SRAMs and pads
# apart, so that placement density shows at this scale.
design = view.cellview(0).layout()
top = view.cellview(0).cell
kinds = {"cells": design.layer(1000, 0), "srams": design.layer(1001, 0), "pads": design.layer(1002, 0)}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        kind = "srams"
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        kind = "pads"
    elif name.startswith("sg13g2_"):
        kind = "cells"
    else:
        continue
    top.shapes(kinds[kind]).insert(instance.bbox())

# boxes, then the TopMetal ring and straps
styles = [
    ("1000/0@1", 0x8a8a8a, 0x8a8a8a, 0),
    ("1001/0@1", 0x2050c0, 0x10307a, 0),
    ("1002/0@1", 0xd0c090, 0x807040, 0),
]
for index in design.layer_indexes():
    info = design.get_info(index)
    if info.name == "TopMetal2":
        styles.append(("%d/%d@1" % (info.layer, info.datatype), 0xc03030, 0xc03030, 1))
view.clear_layers()
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current().dup()
    node.visible = False
    for source, fill, frame, pattern in styles:
        if node.source.startswith(source.split("@")[0]):
            node.visible = True
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
    view.set_layer_properties(layer, node)
    layer.next()
view.max_hier()
view.update_content()
view.zoom_fit()
view.save_image(png, 1200, 1200)
print("wrote", png)
