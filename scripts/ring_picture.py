# Close-up of the core ring's TopMetal layers in a GDS, for klayout -zz
#   klayout -zz -r scripts/ring_picture.py -rd gds=photinia.gds -rd box="x0 y0 x1 y1" -rd png=out.png
# Draws TopMetal2 (134/0) and TopMetal1 (126/0) of the top cell and all below
# it inside the box (um), 800 x 600 pixels, with a ruler across the ring's
# gap at the box's centre line.
import pya

x0, y0, x1, y1 = (float(v) for v in box.split())

view = pya.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
for layer, datatype, colour in ((126, 0, 0x3070d0), (134, 0, 0xd04020)):
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 5 if layer == 126 else 9
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(png, 800, 600)
