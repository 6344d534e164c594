#!/usr/bin/env python3
"""Move too many top cells, or one partition, in a DEF of the late change."""

import re
import sys

kind, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
component = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")
physical = ("FILLER", "DECAP", "TAPCELL")

lines = open(source).read().split("\n")
start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))

# Pick every 16th of the top's own cells (6.25%), or u_slice_nw
chosen = []
for index in range(start + 1, end):
    match = component.match(lines[index])
    if match is None:
        continue
    name, cell = match.group(2), match.group(3)
    if kind == "cells" and not cell.startswith(physical) and cell != "lsu_slice":
        chosen.append(index)
    elif kind == "partition" and name == "u_slice_nw":
        chosen.append(index)
if kind == "cells":
    chosen = chosen[::16]
if not chosen:
    sys.exit(f"eco_share_bad_def: nothing to move in {source}")

# Shift each by one placement site east
for index in chosen:
    match = component.match(lines[index])
    lines[index] = match.group(1) + str(int(match.group(4)) + 54) + match.group(5)
open(target, "w").write("\n".join(lines))
print(f"eco_share_bad_def: {len(chosen)} components moved one site east in {target}")
