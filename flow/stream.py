import re
import sys

import pya

# ARGUMENTS
# Given with -rd: tech_file, def_file, top, lefs, cell_gds, block_gds (may be empty),
# empty_cells (pattern of cells that have no layout) and out.
lef_files = lefs.split()
cell_files = cell_gds.split()
block_files = block_gds.split()

# DEF WITH THE PLATFORM'S LAYER MAP
# The technology file's own LEF paths are relative, so every LEF is named here.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cells that the DEF brought in from LEF are emptied and filled from the kit's GDS; the vias
# that the DEF defines stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_files:
    layout.read(path)

# BLOCKS
# A block's own cells (its vias) are renamed under the block's name, and its copies of kit cells
# are emptied, so that only the kit's layout of each cell remains. Cells without layout (the
# SRAMs) keep their names, so that each stays one black box.
kit_cells = set()
for path in cell_files:
    kit = pya.Layout()
    kit.read(path)
    kit_cells.update(cell.name for cell in kit.each_cell())
for path in block_files:
    block = pya.Layout()
    block.read(path)
    name = block.top_cell().name
    for cell in block.each_cell():
        if cell.name in kit_cells:
            cell.clear()
        elif cell.name != name and not re.fullmatch(empty_cells, cell.name):
            cell.name = f"{name}_{cell.name}"
    staged = out + f".{name}.gds"
    block.write(staged)
    layout.read(staged)

# CHECKS
used = [layout.cell(index) for index in top_cell.called_cells()]
empty = [cell.name for cell in used if cell.is_empty() and not re.fullmatch(empty_cells, cell.name)]
for name in empty:
    print(f"stream: {name} has no layout")

# WRITE
# Only the design's tree is written.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
result.write(out)
print(f"stream: {out}, {result.cells()} cells")
sys.exit(1 if empty else 0)
