import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x34.lef",
    "fakeregfile_128x64.lef",
    "fakeram7_64x256.lef",
)]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")

# outline, macros and port pins only, so that the floorplan reads at this size
for layer in view.each_layer():
    name = layer.source.split("@")[0].strip()
    layer.visible = name.split(" ")[0] in ("OUTLINE", "M4", "M4.PIN", "M5.PIN")
    if name.startswith("OUTLINE"):
        layer.dither_pattern = 1
view.zoom_fit()
view.save_image(image_file, 1000, 760)
