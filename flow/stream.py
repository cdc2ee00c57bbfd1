import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "jcu"

# The platform's .lyt names its LEF files relative to the folder of the DEF, and a DEF streamed from
# elsewhere loses its vias with only a warning. The LEF files are given here with full paths instead.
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
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.cell(top_name)

# cell abstracts give way to the library layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform, "gds", name))

stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)

# fakeram_256x128 has no layout in the kit and stays a black box
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and cell.name != "fakeram_256x128":
        print(f"error: cell {cell.name} has no layout")
        errors += 1
vias = sum(1 for cell in stream.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("error: the layout has no vias")
    errors += 1

# Port shapes come out on the pin datatype only, which the kit's DRC deck does not read as metal.
# They are copied to the drawing datatype of their layer.
pins = 0
for index in stream.layer_indexes():
    info = stream.get_info(index)
    if info.datatype == 251:
        drawing = stream.layer(info.layer, 0)
        for shape in stream_top.shapes(index).each():
            if shape.is_text():
                continue
            stream_top.shapes(drawing).insert(shape)
            pins += 1

stream.write(layout_gds)
print(f"{layout_gds}: {sum(1 for _ in stream.each_cell())} cells, {vias} via cells, {pins} port shapes")
sys.exit(1 if errors else 0)
