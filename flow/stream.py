# Cassiabark-STR GDS stream

import os
import sys

import pya

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(pdk, "libs.ref", "sg13g2_sram")

# Read the kit's technology with the kit's layer map and every LEF by absolute path
# KLayout resolves the technology's LEF paths from the DEF's folder, and a missing LEF loses its vias with a warning only.
technology = pya.Technology()
technology.load(os.path.join(pdk, "libs.tech", "klayout", "tech", "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(pdk, "libs.tech", "klayout", "tech", "sg13g2.map")
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(sram, "lef", name + ".lef") for name in macros.split()]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# Read the routed DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"stream: {def_file} read, top cell {design}")

# Replace the cell abstracts with the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
gds_files = [os.path.join(pdk, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(sram, "gds", name + ".gds") for name in macros.split()]
for gds in gds_files:
    layout.read(gds)
    print(f"stream: {gds} merged")

# Copy the design alone and check that every cell has a layout
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and cell.name != design]
# The SRAMs' bit-cell kit holds placeholder cells without shapes.
empty = [name for name in empty if not name.startswith("RM_IHPSG13_1P_BITKIT_")]
if empty:
    print(f"stream: cells without layout: {' '.join(empty)}")
    sys.exit(1)

final.write(gds_file)
print(f"stream: {gds_file} written")
