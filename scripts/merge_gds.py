import os
import sys

import pya


def fail(message):
    print("ERROR  " + message)
    sys.exit(1)


# TECHNOLOGY
technology = pya.Technology()
technology.load(tech_file)
read_options = technology.load_layout_options

# KLayout resolves relative LEF names against the DEF's folder and, when a LEF
# is missing, drops the vias it defines with only a warning. Stop here instead.
def_folder = os.path.dirname(os.path.abspath(in_def))
for lef in read_options.lefdef_config.lef_files:
    if not os.path.isfile(os.path.join(def_folder, lef)):
        fail("technology names a LEF that is not found: " + lef)

# ROUTED DEF
routed = pya.Layout()
routed.read(in_def, read_options)
if routed.cell(design_name) is None:
    fail("DEF has no cell " + design_name)
top_index = routed.cell(design_name).cell_index()

# Empty the LEF abstracts so that the cell GDS fills them. Via cells and DEF
# fill cells have no GDS of their own and are kept.
for cell in routed.each_cell():
    keep = cell.cell_index() == top_index or cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL")
    if not keep:
        cell.clear()

# CELL AND SRAM GDS
for path in in_files.split():
    routed.read(path)

# TOP TREE ONLY
merged = pya.Layout()
merged.dbu = routed.dbu
merged.create_cell(design_name).copy_tree(routed.cell(design_name))

# CHECKS
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        print("ERROR  cell %s has no layout in the GDS files" % cell.name)
        errors += 1
    elif cell.name != design_name and cell.parent_cells() == 0:
        print("ERROR  cell %s is not placed under %s" % (cell.name, design_name))
        errors += 1
if errors:
    sys.exit(1)
print("merged %d cells under %s" % (merged.cells(), design_name))

# WRITE
# Date stamps are written as zero, so two builds of one DEF give the same bytes.
write_options = pya.SaveLayoutOptions()
write_options.format = "GDS2"
write_options.gds2_write_timestamps = False
write_options.write_context_info = False
merged.write(out_file, write_options)
