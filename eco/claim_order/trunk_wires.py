#!/usr/bin/env python3
# Compare the clock trunks' routed wire lengths after a repair round with the round's input
#
# Run inside OpenROAD's Python (openroad -python -no_init trunk_wires.py ...). For each listed net it
# writes the routed length before and after, and fails if a net has no wire after the round, or if
# its wire is shorter than 0.95 times its length before: routed again between the same pins inside
# the same guides, a trunk that comes out much shorter is in pieces (clk_core read 10.9 um for
# 41.8 um, and every trunk lost part of its wires, in run 215's first trial, where the round kept
# the trunks' wires).

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from over_cells import fail, read_block

SHORTEST = 0.95


def length_of(block, name):
    net = block.findNet(name)
    if net is None:
        fail(f"trunk_wires: no net {name}")
    wire = net.getWire()
    return None if wire is None else wire.getLength() / 1000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="the round's input database")
    parser.add_argument("--after", required=True, help="the round's routed database")
    parser.add_argument("--nets", required=True, help="file of the trunk nets' names, one a line")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as stream:
        names = [line.strip() for line in stream if line.strip()]
    if not names:
        fail(f"trunk_wires: {arguments.nets} lists no nets")
    before = read_block(arguments.before)
    after = read_block(arguments.after)
    broken = []
    with open(arguments.report, "w") as report:
        for name in names:
            old = length_of(before, name)
            new = length_of(after, name)
            if old is None:
                fail(f"trunk_wires: {name} has no wire in {arguments.before}")
            if new is None or new < SHORTEST * old:
                broken.append(name)
            shown = "none" if new is None else f"{new:.1f} um ({new / old:.2f})"
            line = f"trunk_wires: {name} {old:.1f} um before, {shown} after"
            report.write(line + "\n")
            print(line)
    if broken:
        fail(f"trunk_wires: {len(broken)} trunks without wires or under {SHORTEST} of their length: {' '.join(broken)}")


if __name__ == "__main__":
    main()
