# ----------------------------------------------------------------------
# snapshot.py  PNG of a placed DEF for the run records
# ----------------------------------------------------------------------
# klayout -z -r flow/snapshot.py -rd layout=PLACED.def -rd out=runs/placed.png
import os
import pya

kit = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [kit + "/lef/" + name for name in (
    "sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]
lefdef.produce_cell_outlines = True
lefdef.produce_placement_blockages = True
lefdef.produce_obstructions = False
lefdef.produce_pins = False
lefdef.produce_labels = False
lefdef.produce_via_geometry = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()

# Outlines of cells, macros and pads, blockages, and the two top metals only
palette = {"OUTLINE": 0x2060c0, "PLACEMENT_BLK": 0xe08000, "TopMetal1": 0xc03030, "TopMetal2": 0x30a030}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    info = view.cellview(props.cellview()).layout().get_info(props.layer_index()) if props.layer_index() >= 0 else None
    source = (info.name or "") + " " + str(info) if info else props.source
    shown = None
    for key, color in palette.items():
        if key in source:
            shown = color
    props.visible = shown is not None
    if shown is not None:
        props.fill_color = shown
        props.frame_color = shown
        props.dither_pattern = 1 if "Metal" in source else 5
        props.width = 1
    view.set_layer_properties(layer, props)
    layer.next()
view.zoom_fit()
view.save_image(out, 900, 900)
