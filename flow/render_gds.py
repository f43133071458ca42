# ----------------------------------------------------------------------
# render_gds.py  PNG of a GDS for the run records
# ----------------------------------------------------------------------
# $PYTHON_EXE flow/render_gds.py CHIP.gds LAYERS.lyp OUT.png [pixels]
import sys

import klayout.lay as lay

gds, properties, out = sys.argv[1:4]
pixels = int(sys.argv[4]) if len(sys.argv) > 4 else 900

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Device and cell layers hide the routing at this scale
hidden = ("Activ", "GatPoly", "Cont", "Metal1", "NWell", "pSD", "nSD", "PWell", "ThickGateOx",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2", "Passiv", "dfpad", "EdgeSeal")
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    if any(node.name.startswith(name) for name in hidden):
        node.visible = False
    layer.next()

view.zoom_fit()
view.save_image(out, pixels, pixels)
