# Placed layout picture
#
# Usage: klayout -zz -r scripts/placed_png.py -rd def=DEF -rd out=PNG -rd width=PIXELS
# runs/lane_placed.png is written by this script from build/menard_lane/3_place.odb (as DEF)

import os

import klayout.db as db
import klayout.lay as lay

flow = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"

# Collect the technology, cell and SRAM abstracts
lefs = [flow + "/lef/sg13g2_tech.lef", flow + "/lef/sg13g2_stdcell.lef"]
for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
             "RM_IHPSG13_2P_512x32_c2_bm_bist"):
    lefs.append(kit + "/sg13g2_sram/lef/" + name + ".lef")
for extra in filter(None, os.environ.get("EXTRA_LEFS", "").split(":")):
    lefs.append(extra)

# Read the DEF with its abstracts
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_path := globals()["def"], options)
print("placed_png: read", def_path)

# Draw every layer and save the picture
view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("show-properties", "false")
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
width = int(globals().get("width", "1600"))
box = layout.top_cell().dbbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(out, width, height)
print("placed_png: wrote", out, width, "x", height)
