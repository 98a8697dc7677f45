# Stream a routed block to GDS

import os
import re
import sys

import pya

# Check the input paths
# The LEF files are named in full, because the technology file's paths count from the DEF's
# folder and a DEF read from elsewhere would lose its vias with only a warning. A LEF that the
# DEF reader does not find leaves its macro an empty dummy, again with only a warning.
for path in lef_files.split() + gds_files.split():
    if not os.path.isabs(path) or not os.path.isfile(path):
        print(f"stream: error: {path} is not an absolute path to a file")
        sys.exit(1)

# Read the routed block with the platform's layer map
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_cell)
print(f"stream: {def_file} read, {top.child_instances()} instances in {top_cell}")

# Replace cell abstracts by their layouts
# Vias that the DEF reader made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)
    print(f"stream: {gds} merged")

# Copy the block without unused library cells
block = pya.Layout()
block.dbu = layout.dbu
block_top = block.create_cell(top_cell)
block_top.copy_tree(layout.cell(top_cell))

# Check that every cell has a layout
# Macros without a GDS stay empty and are read as black boxes.
errors = 0
for cell in block.each_cell():
    if cell.is_empty():
        if re.fullmatch(black_boxes.replace(" ", "|") or "^$", cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != top_cell and cell.parent_cells() == 0:
        print(f"stream: error: {cell.name} is not placed in {top_cell}")
        errors += 1

block.write(out_file)
print(f"stream: {out_file} written")
sys.exit(1 if errors else 0)
