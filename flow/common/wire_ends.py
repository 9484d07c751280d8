# ============================================================================
# wire_ends.py
# Patches at routed wire ends that the GDS would lose
# ============================================================================

# The router can end a wire with a short step on the same track, such as
# ( 9120 * ) ( 9117 * 0 ). The database extends the long segment by half a
# width beyond 9120, while the GDS writer draws the path as one polyline
# whose end at 9117 has no extension, so the GDS loses a few nanometres of
# metal that the router laid and checked. A patch over the long segment's
# extension keeps that metal in both.

import os
import sys

import odb

source_file = os.environ["WIRE_ENDS_INPUT"]
target_file = os.environ["WIRE_ENDS_OUTPUT"]

database = odb.dbDatabase.create()
odb.read_db(database, source_file)
block = database.getChip().getBlock()

decoder_ops = odb.dbWireDecoder


def steps_of(wire):
    """Short collinear end steps of a wire: (layer, point, direction)."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = []
    previous = None
    last = None
    while True:
        op = decoder.next()
        if op == decoder_ops.END_DECODE:
            break
        if op in (decoder_ops.PATH, decoder_ops.JUNCTION, decoder_ops.SHORT, decoder_ops.VWIRE):
            previous = None
            last = None
        elif op in (decoder_ops.TECH_VIA, decoder_ops.VIA):
            # A via ends one layer's path at its point and starts the next
            if last is not None:
                previous, last = None, (None, last[1])
        elif op == decoder_ops.POINT:
            previous, last = last, (decoder.getLayer(), tuple(decoder.getPoint()[:2]))
        elif op == decoder_ops.POINT_EXT:
            point = tuple(decoder.getPoint()[:2])
            layer = decoder.getLayer()
            if last is not None and previous is not None and last[0] is not None and last[0].getName() == layer.getName():
                (x0, y0), (x1, y1) = previous[1], last[1]
                step = abs(point[0] - x1) + abs(point[1] - y1)
                half = layer.getWidth() // 2
                collinear = (y0 == y1 == point[1]) or (x0 == x1 == point[0])
                forward = ((point[0] - x1) * (x1 - x0) + (point[1] - y1) * (y1 - y0)) > 0
                if collinear and forward and 0 < step < half:
                    direction = ((x1 > x0) - (x1 < x0), (y1 > y0) - (y1 < y0))
                    found.append((layer, (x1, y1), direction))
            previous, last = last, (layer, point)
    return found


patched = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    steps = steps_of(wire)
    if not steps:
        continue
    encoder = odb.dbWireEncoder()
    encoder.append(wire)
    for layer, (x, y), (dx, dy) in steps:
        half = layer.getWidth() // 2
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(x, y)
        left, right = (0, half) if dx > 0 else (-half, 0) if dx < 0 else (-half, half)
        bottom, top = (0, half) if dy > 0 else (-half, 0) if dy < 0 else (-half, half)
        encoder.addRect(left, bottom, right, top)
        print(f"wire_ends: {net.getName()} {layer.getName()} patch at {x} {y}")
        patched += 1
    encoder.end()

odb.write_db(database, target_file)
print(f"wire_ends: {patched} patches")
