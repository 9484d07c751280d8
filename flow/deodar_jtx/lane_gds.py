# ==============================================================================
# lane_gds.py
# Lane GDS with unique cell names for the top's merge
# ==============================================================================

import sys

import klayout.db as db

source_file, target_file, top_name = sys.argv[1], sys.argv[2], sys.argv[3]

layout = db.Layout()
layout.read(source_file)

top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top_name]:
    sys.exit(f"error: {source_file} has top cells {top_cells}, expected only {top_name}")

# The merge adds a cell's shapes to any cell of the same name that is already
# there. The power grid names a via array by its cuts alone, so the lane and
# the top both define VIA45_1_2_58_58, with different M5 metal. Every cell
# other than the lane itself and the kit's cells gets the lane's prefix.
renamed = 0
for cell in layout.each_cell():
    if cell.name == top_name or "_ASAP7_75t_" in cell.name:
        continue
    cell.name = f"{top_name}_{cell.name}"
    renamed += 1

layout.write(target_file)
print(f"{target_file}: {renamed} of {layout.cells()} cells renamed with prefix {top_name}_")
