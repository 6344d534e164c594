#!/usr/bin/env python3
"""Move the first VDD feed point of a power sources file 1.5 um off its strap."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()


def shift(match):
    return '["M9", %.3f, %s]' % (float(match.group(1)) + 1.5, match.group(2))


lines = []
moved = False
for line in text.splitlines():
    if not moved and line.startswith("sources.VDD"):
        line = re.sub(r'\["M9", ([-\d.]+), ([-\d.]+)\]', shift, line, count=1)
        moved = True
    lines.append(line)
if not moved:
    sys.exit("power_sources_off_strap: no VDD feed points in " + source)
open(target, "w").write("\n".join(lines) + "\n")
print("power_sources_off_strap: moved the first VDD point of %s into %s" % (source, target))
