# =============================================================================
# layout_image.py   Layout picture of a placed or routed DEF
# =============================================================================
# Usage: klayout -zz -r scripts/layout_image.py -rd def=DEF -rd out=PNG
#        [-rd width=PIXELS] [-rd routed=1]
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path = globals().get("def")
out_path = globals().get("out")
width = int(globals().get("width", "1000"))
routed = globals().get("routed", "0") == "1"
if not def_path or not out_path or not os.path.exists(def_path):
    sys.stderr.write("layout_image: need -rd def=EXISTING_DEF -rd out=PNG\n")
    sys.exit(1)

# -- LEF views -----------------------------------------------------------------
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, name + ".lef")
         for name in ("fakeregfile_128x64", "fakeram7_256x32", "fakeram7_64x256")]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
if globals().get("routed", "0") == "1":
    options.lefdef_config.produce_special_routing = False

layout = db.Layout()
layout.read(def_path, options)
if layout.top_cell() is None:
    sys.stderr.write("layout_image: DEF gave no top cell\n")
    sys.exit(1)

# -- Render ----------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_path, options, True)
view.max_hier()

# A routed block shows its signal wires on M4 to M7 and the macro
# obstructions. The supply grid is not read, and the outline, the implant
# layers and the lower metals would cover the rest.
if routed:
    shown = {"M4", "M5", "M6", "M7", "M4.OBS"}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = properties.source.split(" ")[0] in shown
        view.set_layer_properties(layer, properties)
        layer.next()
view.zoom_fit()
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(out_path, width, height)
print("layout_image: wrote %s (%d x %d)" % (out_path, width, height))
