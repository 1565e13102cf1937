import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file, block_lef, block_gds = map(os.path.abspath, sys.argv[1:5])
flavors = ["R", "L", "SL"]

# READER
# The platform's technology gives the layer map. The LEF files and the
# layouts of the cells and of the tile are named in full, because the
# technology's own paths, and any relative path, count from the DEF's folder.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in flavors
] + [block_lef]
config.macro_resolution_mode = 0
# The tile's abstract lies beside the DEF, where the reader would pick it up
# a second time.
config.read_lef_with_def = False
config.macro_layout_files = [f"{platform}/gds/asap7sc7p5t_28_{flavor}_220121a.gds" for flavor in flavors] + [block_gds]

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELLS
# Every cell and each tile must come with its layout.
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    sys.exit(f"stream: no layout for {len(empty)} cells, first {empty[0]}")

# PINS
# The DEF reader draws pins on the pin datatype only, while the DRC deck
# reads metal on datatype 0, so the top's pin shapes are drawn there too.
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
tiles = sum(1 for instance in top.each_inst() if instance.cell.name == "nbic_tile")
print(f"stream: {top.name} with {tiles} tiles, {copied} pin shapes drawn on metal, written to {gds_file}")
