#!/usr/bin/env python3
"""Route one signal net of a routed DEF through the corridor's M6 band."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Find the M6 routing blockage that holds the corridor
match = re.search(r"- LAYER M6[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if match is None:
    sys.exit("corridor_wire_def: no M6 routing blockage in " + source)
x0, y0, x1, y1 = (int(value) for value in match.groups())
y = (y0 + y1) // 2

# Add an M6 segment across it to the first routed signal net
nets = text.index("\nNETS ")
routed = text.index("+ ROUTED", nets)
line_end = text.index("\n", routed)
segment = f"\n      NEW M6 ( {x0 + 1000} {y} ) ( {x1 - 1000} * )"
text = text[:line_end] + segment + text[line_end:]
open(target, "w").write(text)
print(f"corridor_wire_def: one M6 wire across the corridor at y {y} in {target}")
