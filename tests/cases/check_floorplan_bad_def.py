#!/usr/bin/env python3
"""Bad partition DEF for the floorplan check"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan_bad_def.py PLACED.def BAD.def")
    text = open(sys.argv[1]).read()

    # Move three descriptor pins onto the outer (north) side
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    top = int(die.group(4))
    moved = 0
    for bit in range(3):
        pattern = (r"(    - desc_base\[%d\] \+ NET .*?\n(?:.*\n)*?\s+\+ LAYER )M4 \( [-\d]+ [-\d]+ \) \( [-\d]+ [-\d]+ \)"
                   r"(\n\s+\+ (?:FIXED|PLACED) \( )\d+ \d+( \) )\w+" % bit)
        text, count = re.subn(pattern, r"\1M5 ( -12 -100 ) ( 12 100 )\g<2>%d %d\3N" % (20000 + 480 * bit, top - 100),
                              text, count=1)
        moved += count

    # Turn the low lanes' SRAM so that its pins face the die-edge side
    text, turned = re.subn(r"(- \S*u_stage_lo\S* fakeram7_64x256 \+ FIXED \( \d+ \d+ \) )FN ;", r"\1N ;", text)

    if moved != 3 or turned != 1:
        sys.exit(f"check_floorplan_bad_def.py: edited {moved} pins and {turned} SRAMs, expected 3 and 1")
    open(sys.argv[2], "w").write(text)
    print(f"check_floorplan_bad_def.py: 3 pins moved to the north side, u_stage_lo turned to R0, wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()
