# ==============================================================================
# well_taps_remove.py
# Lane GDS with the taps of one row band removed
# ==============================================================================

import sys

import klayout.db as db

source_file, target_file = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.read(source_file)
top = layout.cell("jtx_lane")

# Taps whose origin lies between 10 and 11 um
removed = [inst for inst in top.each_inst()
           if inst.cell.name.startswith("TAPCELL") and 10.0 <= inst.dcplx_trans.disp.y <= 11.0]
for inst in removed:
    inst.delete()
if not removed:
    sys.exit(f"error: no tap between 10 and 11 um in {source_file}")

layout.write(target_file)
print(f"{target_file}: {len(removed)} taps removed")
