import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeram_256x128.lef"),
]
lefdef.dbu = 0.001
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1000)
