#!/usr/bin/env python3
"""Netlist at a chosen SLVT share"""

import argparse
import math
import re

CELL = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(R|L|SL)(\s+\S+\s*\()")
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("share", type=float, help="SLVT share in percent")
    args = parser.parse_args()

    with open(args.netlist) as source:
        lines = source.readlines()

    # Count the standard cells as the share check does
    cells = []
    for number, line in enumerate(lines):
        match = CELL.match(line)
        if match and not LEFT_OUT.match(match.group(2)):
            cells.append((number, match.group(3)))
    slvt = sum(1 for _, flavor in cells if flavor == "SL")
    wanted = math.ceil(args.share / 100.0 * len(cells))
    print(f"slvt_share_netlist: {slvt} of {len(cells)} cells are SLVT, {wanted} wanted")

    # Rename cells in netlist order, towards SLVT or away from it
    if wanted > slvt:
        chosen = [number for number, flavor in cells if flavor != "SL"][: wanted - slvt]
        target = "SL"
    else:
        chosen = [number for number, flavor in cells if flavor == "SL"][: slvt - wanted]
        target = "R"
    for number in chosen:
        lines[number] = CELL.sub(rf"\1\2_ASAP7_75t_{target}\4", lines[number])

    with open(args.output, "w") as output:
        output.writelines(lines)
    print(f"slvt_share_netlist: renamed {len(chosen)} cells to {target}, wrote {args.output}")


if __name__ == "__main__":
    main()
