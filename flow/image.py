# ============================================================================
# image.py : layout picture from a DEF, for klayout -zz
# ============================================================================

import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = os.environ.get("IMAGE_GRID", "0") == "1"
options.lefdef_config.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(platform, name) for name in ("fakeram_256x64.lef", "fakeram_256x128.lef")]

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# The M8 and M9 straps cover half the die, so they are drawn as outlines.
# IMAGE_TOP_LAYER hides every metal and via above it, so that a routed
# layout shows its cells, macros and channels as a placement does.
top = os.environ.get("IMAGE_TOP_LAYER", "")
hidden = set()
if top:
    order = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
    hidden = set(order[order.index(top) + 1:])
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = node.source.split("@")[0].split(".")[0].split(" ")[0]
    if name in hidden:
        node.visible = False
    elif node.source_layer in (26, 27, 28):
        node.dither_pattern = 1
        node.transparent = True
    iterator.next()

view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], 1000, 1200)
