#!/usr/bin/env python3
"""Bad partition DEF for the floorplan check"""

import re
import sys


def move_pin(text, name, layer, box, location, orient):
    """Put a pin on another layer and place; return the text and the count done."""
    pattern = (r"(    - %s \+ NET .*?\n(?:.*\n)*?\s+\+ LAYER )M\d \( [-\d]+ [-\d]+ \) \( [-\d]+ [-\d]+ \)"
               r"(\n\s+\+ (?:FIXED|PLACED) \( )\d+ \d+( \) )\w+" % re.escape(name))
    replacement = r"\g<1>%s %s\g<2>%d %d\g<3>%s" % (layer, box, location[0], location[1], orient)
    return re.subn(pattern, replacement, text, count=1)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan_bad_def.py PLACED.def BAD.def")
    text = open(sys.argv[1]).read()
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    right, top = int(die.group(3)), int(die.group(4))

    # Move one descriptor pin onto the outer (north) side and two onto the
    # inner side, which now has none
    moved = 0
    text, count = move_pin(text, "desc_base[0]", "M5", "( -12 -100 ) ( 12 100 )", (20000, top - 100), "N")
    moved += count
    for bit in (1, 2):
        text, count = move_pin(text, "desc_base[%d]" % bit, "M4", "( -100 -12 ) ( 100 12 )",
                               (right - 100, 20012 + 480 * bit), "N")
        moved += count

    # Turn the low lanes' SRAM so that its pins face the die-edge side
    text, turned = re.subn(r"(- \S*u_stage_lo\S* fakeram7_64x256 \+ FIXED \( \d+ \d+ \) )FN ;", r"\1N ;", text)

    if moved != 3 or turned != 1:
        sys.exit(f"check_floorplan_bad_def.py: edited {moved} pins and {turned} SRAMs, expected 3 and 1")
    open(sys.argv[2], "w").write(text)
    print("check_floorplan_bad_def.py: desc_base[0] moved to the north side, desc_base[1:2] to the inner side,"
          f" u_stage_lo turned to R0, wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()
