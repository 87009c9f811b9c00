import os
import re
import sys

import pya

platform = os.path.abspath(platform_dir)
srams = os.path.abspath(sram_dir)
macro_names = macros.split()

# technology
# The kit's .lyt finds its LEFs relative to the DEF's folder, which would drop every via
# without an error, so all LEFs and the layer map are given here with absolute paths.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(srams, "lef", name + ".lef") for name in macro_names]

# design
layout = pya.Layout()
layout.read(os.path.abspath(def_path), options)
top = layout.top_cell()
top_name = top.name

# cell layouts
# The LEF abstracts of the cells and macros are emptied and filled from the kit's GDS. Vias
# that the DEF reader made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(platform, "gds", "sg13g2_stdcell.gds"))
for name in macro_names:
    layout.read(os.path.join(srams, "gds", name + ".gds"))

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(top)

# The SRAM views carry empty bit-cell placeholders, which are expected.
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not placeholders.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed in {top_name}")
        errors += 1
if errors:
    sys.exit(1)

# header dates
# Left to itself the writer puts the time of writing into BGNLIB and BGNSTR, so the stream's
# sum would change with every build. The dates are written as zero instead.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
stream.write(os.path.abspath(gds_path), save_options)

print(f"gds: {gds_path}, {stream.cells()} cells")
