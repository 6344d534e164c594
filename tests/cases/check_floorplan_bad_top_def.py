#!/usr/bin/env python3
"""Bad top DEF for the floorplan check"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan_bad_top_def.py PLACED.def BAD.def")
    text = open(sys.argv[1]).read()

    # Shift the east column 6 nm east: its M5 pins leave the top's tracks and
    # the column channel grows past its limit
    shifted = 0
    for name in ("u_slice_ne", "u_slice_se"):
        pattern = r"(- %s lsu_slice \+ FIXED \( )(\d+)( \d+ \) \w+ ;)" % name
        text, count = re.subn(pattern, lambda m: "%s%d%s" % (m.group(1), int(m.group(2)) + 6, m.group(3)),
                              text, count=1)
        shifted += count

    # Bring three return inputs down off u_slice_ne into the band
    band = re.search(r"- u_slice_se lsu_slice \+ FIXED \( \d+ (\d+) \)", text)
    moved = 0
    for bit in range(3):
        pattern = r"(    - ret_in\[%d\] \+ NET .*?\n(?:.*\n)*?\s+\+ (?:FIXED|PLACED) \( \d+ )\d+( \) )" % bit
        text, count = re.subn(pattern, r"\g<1>%d\g<2>" % (int(band.group(1)) + 160000 + 640 * bit), text, count=1)
        moved += count

    if shifted != 2 or moved != 3:
        sys.exit(f"check_floorplan_bad_top_def.py: shifted {shifted} partitions and moved {moved} pins, expected 2 and 3")
    open(sys.argv[2], "w").write(text)
    print("check_floorplan_bad_top_def.py: u_slice_ne and u_slice_se 6 nm east, ret_in[0:2] into the band,"
          f" wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()
