#!/usr/bin/env python3
# ==============================================================================
# handoff_lef_gds_damage.py
# Damaged copies of a block's LEF or GDS
# ==============================================================================

import re
import sys
from pathlib import Path

USAGE = """usage: handoff_lef_gds_damage.py KIND SOURCE TARGET [ARGUMENT]
  move-pin PIN            the pin's first rectangle 1 um towards the middle of the block (LEF)
  band-obstruction LAYER  an obstruction in the north third on LAYER (LEF)
  unparsed                a statement that the LEF syntax does not have (LEF)
  wider                   the outline one placement site wider (LEF)
  band-shape CELL:L/D     a rectangle on layer L/D in the north third of CELL (GDS)"""


def size_of(text):
    found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not found:
        sys.exit("error: no SIZE in the LEF")
    return float(found.group(1)), float(found.group(2))


def move_pin(text, pin):
    width, height = size_of(text)
    block = re.search(rf"^\s*PIN {re.escape(pin)}\n(.*?)^\s*END {re.escape(pin)}\n", text, re.M | re.S)
    if not block:
        sys.exit(f"error: no pin {pin} in the LEF")
    rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", block.group(1))
    if not rect:
        sys.exit(f"error: pin {pin} has no RECT")
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    dx = 1.0 if (x1 + x2) / 2 < width / 2 else -1.0
    dy = 1.0 if (y1 + y2) / 2 < height / 2 else -1.0
    moved = f"RECT {x1 + dx:.3f} {y1 + dy:.3f} {x2 + dx:.3f} {y2 + dy:.3f} ;"
    start = block.start(1) + rect.start()
    end = block.start(1) + rect.end()
    return text[:start] + moved + text[end:]


def band_obstruction(text, layer):
    width, height = size_of(text)
    rect = f"    LAYER {layer} ;\n     RECT {width / 4:.3f} {height * 5 / 6:.3f} {width / 2:.3f} {height * 5 / 6 + 1:.3f} ;\n"
    if re.search(r"^\s*OBS\s*$", text, re.M):
        return re.sub(r"^(\s*OBS\s*\n)", lambda found: found.group(1) + rect, text, count=1, flags=re.M)
    macro_end = re.search(r"^END (\S+)\s*\nEND LIBRARY", text, re.M)
    return text[:macro_end.start()] + "  OBS\n" + rect + "  END\n" + text[macro_end.start():]


def unparsed(text):
    return re.sub(r"^(\s*SIZE .*\n)", r"\1  ROUTING_HINT NORTH ;\n", text, count=1, flags=re.M)


def wider(text):
    width, height = size_of(text)
    return re.sub(r"^(\s*)SIZE .*$", rf"\1SIZE {width + 0.054:.3f} BY {height:.3f} ;", text, count=1, flags=re.M)


def band_shape(source, target, argument):
    import klayout.db as db

    cell_name, _, layer = argument.partition(":")
    number, datatype = (int(value) for value in layer.split("/"))
    layout = db.Layout()
    layout.read(source)
    if not layout.has_cell(cell_name):
        sys.exit(f"error: {source} has no cell {cell_name}")
    cell = layout.cell(cell_name)
    box = cell.bbox()
    x = box.center().x
    y = box.bottom + box.height() * 5 // 6
    size = round(0.5 / layout.dbu)
    cell.shapes(layout.layer(number, datatype)).insert(db.Box(x, y, x + size, y + size))
    layout.write(target)


def main():
    if len(sys.argv) < 4:
        sys.exit(USAGE)
    kind, source, target = sys.argv[1:4]
    argument = sys.argv[4] if len(sys.argv) > 4 else None
    if kind == "band-shape":
        band_shape(source, target, argument)
        return
    text = Path(source).read_text()
    damaged = {
        "move-pin": lambda: move_pin(text, argument),
        "band-obstruction": lambda: band_obstruction(text, argument),
        "unparsed": lambda: unparsed(text),
        "wider": lambda: wider(text),
    }
    if kind not in damaged:
        sys.exit(USAGE)
    result = damaged[kind]()
    if result == text:
        sys.exit(f"error: {kind} left {source} unchanged")
    Path(target).write_text(result)


if __name__ == "__main__":
    main()
