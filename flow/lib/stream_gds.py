import os
import sys

import klayout.db as db

# INPUTS
# stream_gds.py TOP DEF OUT [LEF.. GDS..]: the extra views of hardened blocks
# follow the kit's, LEF before GDS by their suffix.
top_name, def_file, out_file = sys.argv[1:4]
extra = sys.argv[4:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", name) for name in
             ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
lef_files += [os.path.abspath(name) for name in extra if name.endswith(".lef")]
gds_files = [os.path.join(platform, "gds", name) for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")]
gds_files += [os.path.abspath(name) for name in extra if name.endswith(".gds")]

# READ THE DEF
# The kit's technology file gives the layer map. Its LEF paths are relative to
# the DEF's folder, so they are replaced by absolute ones to keep every via.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# CELL LAYOUTS
# The DEF's cells hold only their LEF abstracts: empty them, keep the vias,
# and read the real cells from the kit's and the blocks' GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files:
    layout.read(name)

# PIN SHAPES
# Sign-off reads pins on datatype 251 of each metal, where the kit's layer map
# puts the DEF's pins. A DEF whose pins landed elsewhere stops the stream.
PIN = 251
metals = {19, 20} | {10 * level for level in range(3, 10)}
pin_shapes = sum(top.shapes(index).size() for index in layout.layer_indexes()
                 if layout.get_info(index).layer in metals and layout.get_info(index).datatype == PIN)
if pin_shapes == 0:
    print("stream: no pin shapes on datatype 251")
    sys.exit(1)

# WRITE
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(top)
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and cell.name != top_name]
orphans = [cell.name for cell in final.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
if empty or orphans:
    print(f"stream: {len(empty)} empty cells {empty[:5]}, {len(orphans)} orphans {orphans[:5]}")
    sys.exit(1)
final.write(out_file)
print(f"stream: {out_file} with {final.cells()} cells and {pin_shapes} pin shapes")
