#!/usr/bin/env python3
"""Route one net other than a return output through the corridor of a late-change DEF."""

import re
import sys

corridor_source, source, target = sys.argv[1], sys.argv[2], sys.argv[3]

# Find the M6 routing blockage that holds the corridor in the base's DEF
match = re.search(r"- LAYER M6[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", open(corridor_source).read())
if match is None:
    sys.exit("corridor_eco_wire_def: no M6 routing blockage in " + corridor_source)
x0, y0, x1, y1 = (int(value) for value in match.groups())
y = (y0 + y1) // 2

# Add an M6 segment across it to the first routed net that is not a return output
text = open(source).read()
nets = text.index("\nNETS ")
for net in re.finditer(r"\n\s*- (\S+)[^;]*?\+ ROUTED", text[nets:]):
    if not net.group(1).startswith("ret_out"):
        break
else:
    sys.exit("corridor_eco_wire_def: no routed net other than ret_out in " + source)
line_end = text.index("\n", nets + net.end())
segment = f"\n      NEW M6 ( {x0 + 1000} {y} ) ( {x1 - 1000} * )"
text = text[:line_end] + segment + text[line_end:]
open(target, "w").write(text)
print(f"corridor_eco_wire_def: one M6 wire of {net.group(1)} across the corridor at y {y} in {target}")
