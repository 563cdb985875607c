# Layout picture from a DEF
# Run as: klayout -zz -rd src=DEF -rd out=PNG -rd width=W -rd height=H -r scripts/layout_picture.py

import os
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

# read the DEF with the kit's abstracts
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
    platform + "/lef/sg13g2_io.lef",
    platform + "/lef/bondpad_70x70.lef",
    platform + "/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
]
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(src, options, True)
view.max_hier()

# draw on white, without grid or text
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, int(width), int(height))
print("layout_picture: wrote", out)
