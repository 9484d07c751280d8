# ==============================================================================
# well_taps.py
# N-wells of a GDS that hold no well tap
# ==============================================================================

import re
import sys

import klayout.db as db

NWELL = (1, 0)

gds_file, top_name, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]
if not lef_files:
    sys.exit("error: no LEF file given")

# Cell classes from the kit's LEF
taps, logic = set(), set()
for lef_file in lef_files:
    text = open(lef_file).read()
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.M | re.S):
        kind = re.search(r"^\s*CLASS ([^;]+);", body, re.M).group(1).split()
        uses = re.findall(r"^\s*USE (\w+)", body, re.M)
        if kind == ["CORE", "WELLTAP"]:
            taps.add(name)
        elif kind[0] == "CORE" and "SIGNAL" in uses:
            logic.add(name)
if not taps or not logic:
    sys.exit(f"error: {len(taps)} tap and {len(logic)} logic cells in {' '.join(lef_files)}")

layout = db.Layout()
layout.read(gds_file)
if not layout.has_cell(top_name):
    sys.exit(f"error: {gds_file} has no cell {top_name}")
top = layout.cell(top_name)
well = layout.find_layer(*NWELL)
if well is None:
    sys.exit(f"error: {gds_file} has no n-well layer")


def wells_of(names):
    shapes = top.begin_shapes_rec(well)
    shapes.unselect_all_cells()
    shapes.select_cells([cell.cell_index() for cell in layout.each_cell() if cell.name in names])
    return db.Region(shapes)


# N-wells under logic that touch no tap
wells = db.Region(top.begin_shapes_rec(well)).merged()
untied = wells.interacting(wells_of(logic)).not_interacting(wells_of(taps))

print(f"well_taps: {gds_file}: {wells.count()} n-wells, {untied.count()} under logic with no tap")
for shape in list(untied.each())[:5]:
    print(f"well_taps:   untied n-well at {shape.bbox().to_dtype(layout.dbu).center()} um")
if wells.count() == 0 or untied.count():
    print("WELL_TAPS FAIL")
    sys.exit(1)
print("WELL_TAPS PASS")
