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

    # Turn the buffer of op_valid into a delay cell and that of ret_in[3]
    # into an inverter, as if repair had replaced them
    swapped = 0
    for port, master in (("op_valid", "HB1xp67_ASAP7_75t_R"), ("ret_in[3]", "INVx4_ASAP7_75t_R")):
        net = re.search(r"\n    - %s \( PIN %s \) \( (\S+) A \)" % (re.escape(port), re.escape(port)), text)
        if net:
            pattern = r"(\n    - %s )BUFx4_ASAP7_75t_R( )" % re.escape(net.group(1))
            text, count = re.subn(pattern, r"\g<1>%s\g<2>" % master, text, count=1)
            swapped += count

    # Take the buffer of ret_in[4] to the die's west edge, out of its pin's reach
    far = 0
    net = re.search(r"\n    - ret_in\[4\] \( PIN ret_in\[4\] \) \( (\S+) A \)", text)
    if net:
        pattern = r"(\n    - %s BUFx4_ASAP7_75t_R .*?\+ PLACED \( )\d+( \d+ \) \w+ ;)" % re.escape(net.group(1))
        text, far = re.subn(pattern, r"\g<1>2000\g<2>", text, count=1)

    if shifted != 2 or moved != 3 or swapped != 2 or far != 1:
        sys.exit(f"check_floorplan_bad_top_def.py: shifted {shifted} partitions, moved {moved} pins, swapped"
                 f" {swapped} buffers and took {far} buffer west, expected 2, 3, 2 and 1")
    open(sys.argv[2], "w").write(text)
    print("check_floorplan_bad_top_def.py: u_slice_ne and u_slice_se 6 nm east, ret_in[0:2] into the band,"
          " the buffers of op_valid and ret_in[3] made a delay cell and an inverter, the buffer of ret_in[4]"
          f" at x = 2 um, wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()
