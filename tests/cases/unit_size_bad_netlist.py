#!/usr/bin/env python3
"""Kept netlist with one register left out"""

import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    # Drop the first flip-flop, from its master to the end of its connections
    dropped = None
    skipping = False
    with open(args.source) as source, open(args.output, "w") as output:
        for line in source:
            if dropped is None and line.startswith("  DFFHQN"):
                dropped = line.split()[1]
                skipping = True
            if skipping:
                skipping = not line.rstrip().endswith(");")
                continue
            output.write(line)
    if dropped is None:
        raise SystemExit(f"unit_size_bad_netlist: {args.source} has no DFFHQN cell")
    print(f"unit_size_bad_netlist: {args.output} lacks {dropped}")


if __name__ == "__main__":
    main()
