#!/usr/bin/env python3
# ==============================================================================
# clock_wire_damage.py
# Moves one routed point of a clock net in a DEF copy
# ==============================================================================

# Bad input for the clock-wire check's self-test: the first point of the
# named net's routing moves by one M2 pitch in y, as a router's rework of
# that net would.

import re
import sys

source, target, net = sys.argv[1:4]
text = open(source).read()
match = re.search(r"^\s*- " + re.escape(net) + r" .*?\+ ROUTED (\S+) \( (\d+) (\d+) \)", text, re.M | re.S)
if not match:
    sys.exit(f"clock_wire_damage: no routed net {net} in {source}")
moved = int(match.group(3)) + 36
text = text[:match.start(3)] + str(moved) + text[match.end(3):]
open(target, "w").write(text)
print(f"clock_wire_damage: {net} starts at y {moved} in {target}")
