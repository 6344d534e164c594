#!/usr/bin/env python3
"""Netlist with one scan flop left out of its chain, for the scan shift check"""

import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: scan_shift_bad_netlist.py GOOD.v BAD.v [FLOP]")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        sys.exit("cannot read the good netlist: %s" % error)

    # Map each net to the flop whose QN drives it, through buffers
    flops = {}
    buffers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if cell.startswith("SDFH"):
            flops[name] = (match, pins)
        elif cell.startswith(("BUFx", "HB")) and "A" in pins and "Y" in pins:
            buffers[pins["Y"]] = pins["A"]
    driver = {pins["QN"]: name for name, (_, pins) in flops.items()}

    def previous(name):
        net = flops[name][1].get("SI")
        while net in buffers:
            net = buffers[net]
        return driver.get(net)

    # Pick a flop with two flops before it in its chain
    wanted = sys.argv[3] if len(sys.argv) == 4 else None
    for name in flops:
        if wanted and name != wanted:
            continue
        skipped = previous(name)
        source = previous(skipped) if skipped else None
        if source:
            break
    else:
        sys.exit("no flop with two flops before it in its chain%s" % (" named " + wanted if wanted else ""))
    print("%d scan flops, %d buffers read" % (len(flops), len(buffers)))

    # Take the flop's scan input from two flops back
    # An escaped net name ends at white space, so one is kept after it.
    net = flops[source][1]["QN"]
    if net.startswith("\\"):
        net += " "
    match = flops[name][0]
    start, end = match.span(3)
    body, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: ".SI(%s)" % net, text[start:end])
    if count != 1:
        sys.exit("flop %s has %d SI pins" % (name, count))
    os.makedirs(os.path.dirname(os.path.abspath(sys.argv[2])), exist_ok=True)
    open(sys.argv[2], "w").write(text[:start] + body + text[end:])
    print("SI of %s now comes from %s, so %s is left out of the chain" % (name, source, skipped))


if __name__ == "__main__":
    main()
