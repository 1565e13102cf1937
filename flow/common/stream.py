import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file = sys.argv[1:3]
flavors = ["R", "L", "SL"]

# READER
# The platform's technology gives the layer map. Its LEF paths are relative
# to where it lies, so the LEF and the cell layouts are named here in full.
# The block's own abstract lies beside the DEF and is not read.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in flavors
]
config.macro_resolution_mode = 0
config.read_lef_with_def = False
config.macro_layout_files = [f"{platform}/gds/asap7sc7p5t_28_{flavor}_220121a.gds" for flavor in flavors]

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELLS
# Every cell must come with its layout, and stays an instance of the top.
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    sys.exit(f"stream: no layout for {len(empty)} cells, first {empty[0]}")

# PINS
# The DEF reader puts pin shapes on the pin datatype only, and the DRC deck
# reads metal on datatype 0, so the pins are copied there as well.
copied = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 251:
        continue
    metal = layout.layer(info.layer, 0)
    for shape in top.shapes(layer_index).each():
        top.shapes(metal).insert(shape)
        copied += 1

layout.write(gds_file)
print(f"stream: {top.name}, "
      f"{copied} pin shapes copied to metal, written to {gds_file}")
