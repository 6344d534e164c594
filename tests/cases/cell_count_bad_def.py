#!/usr/bin/env python3
"""DEF with one cell of a name that no rule knows"""

import argparse
import re

STRANGER = "    - spare_gate_0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    # Add the cell at the head of the components and count it
    added = False
    with open(args.source) as source, open(args.output, "w") as output:
        for line in source:
            match = re.match(r"^(\s*COMPONENTS\s+)(\d+)(\s*;.*)$", line)
            if match and not added:
                output.write(f"{match.group(1)}{int(match.group(2)) + 1}{match.group(3)}\n")
                output.write(STRANGER)
                added = True
                continue
            output.write(line)
    if not added:
        raise SystemExit(f"cell_count_bad_def: {args.source} has no COMPONENTS section")
    print(f"cell_count_bad_def: {args.output} holds spare_gate_0 beside the cells of {args.source}")


if __name__ == "__main__":
    main()
