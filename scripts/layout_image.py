# Usage: klayout -zz -r scripts/layout_image.py -rd def_file=DESIGN.def -rd png=IMAGE.png
# Draws a placed or routed DEF with the kit's LEF views: macros, pins and wires from M2 to M7 (implants,
# M1 and the cell outlines hidden, so that fill does not cover the wiring).
import glob
import os
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in
         ("fakeregfile_128x64", "fakeregfile_32x46", "fakeram_256x128", "fakeram7_64x256")]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for layer in view.each_layer():
    name = layer.source
    hidden = any(tag in name for tag in ("M8", "M9", "V8", "V7", "Pad", "LVTN", "LVTP", "M1 ", "M1.", "V1", "OUTLINE"))
    layer.visible = not hidden
view.zoom_fit()
view.save_image(png, 700, 1050)
