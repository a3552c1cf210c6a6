# ---------------------------------------------------------------------------
# layout_picture.py  Small PNGs of the placed and routed layout
# ---------------------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay

out = os.environ["FLOW_OUT"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
width, height = 900, 600


def save(layout_file, picture, options=None, hidden=()):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    if options is None:
        view.load_layout(layout_file, True)
    else:
        view.load_layout(layout_file, options, True)
    view.load_layer_props(layer_properties)
    view.max_hier()
    for layer in view.each_layer():
        if layer.name.split(".")[0] in hidden:
            layer.visible = False
    view.zoom_fit()
    view.save_image(picture, width, height)
    print(f"layout_picture: {picture}")


# Placed DEF: cells as their LEF outlines, with the straps and rails hidden so the cells show
options = db.LoadLayoutOptions()
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
]
save(os.path.join(out, "placed.def"), os.path.join(out, "placed.png"), options, ("TopMetal1", "TopVia1"))

# Routed GDS with the kit's layer colours
save(os.path.join(out, "final.gds"), os.path.join(out, "routed.png"))

sys.exit(0)
