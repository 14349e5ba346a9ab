import os
import sys

import pya

# INPUTS
# Given with -rd: design_def, output, technology, lefs and layouts (lists
# separated by spaces).
lef_files = [os.path.abspath(path) for path in lefs.split()]
gds_files = [os.path.abspath(path) for path in layouts.split()]

# DEF
# Cells come in from the DEF as empty ghost cells, so that the kit's GDS
# gives every cell and SRAM as drawn rather than its LEF abstract.
tech = pya.Technology()
tech.load(os.path.abspath(technology))
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = os.path.join(os.path.dirname(os.path.abspath(technology)), config.map_file)
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# CELL LAYOUTS
for path in gds_files:
    layout.read(path)

# Some bit-cell corner and edge cells of the SRAMs are empty in the kit.
missing = [cell.name for cell in layout.each_cell()
           if cell.is_ghost_cell() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")]
if missing:
    sys.exit("no layout for " + ", ".join(sorted(missing)[:10]))

# Library cells that the design does not use are dropped.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# OUTPUT
layout.write(output)
print(f"wrote {output}: top {top.name}, {layout.cells()} cells")
