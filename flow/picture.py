# Layout picture of a level's final DEF: klayout -zz -r flow/picture.py -rd level=gridder_tile
import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.path.join("build", level)
stage = globals().get("stage", "6_final")

# The technology LEF comes first; macro and partition LEFs that the level
# does not use are read harmlessly.
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for vt in ("L", "R", "SL"):
    lef_files.append(os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt))
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "fake*.lef")))
lef_files += ["views/core_pll/core_pll.lef"]
if level == "gridder_top":
    lef_files += ["build/gridder_tile/gridder_tile.lef", "build/gridder_frontend/gridder_frontend.lef"]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.path.join(build, stage + ".def"), options, True)
view.max_hier()
view.zoom_fit()
box = view.box()
width = 600
view.save_image(os.path.join(build, stage + ".png"), width, int(width * box.height() / box.width()))
