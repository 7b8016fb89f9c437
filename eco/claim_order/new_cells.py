#!/usr/bin/env python3
# Cells that the claim order ECO added or resized, against release 1.1's final database
#
# Run inside OpenROAD's Python (openroad -python -no_init new_cells.py ...). A cell counts if the
# start has no cell of its name and master; fill and macros are left out. Writes one cell a line,
# sorted: its name and 'added' (no start cell of that name) or 'resized' (a start cell of another
# master).

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from over_cells import fail, is_fill, read_block


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="release 1.1's final database")
    parser.add_argument("--db", required=True, help="the ECO's database")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start_masters = {inst.getName(): inst.getMaster().getName() for inst in read_block(arguments.start).getInsts()}
    names = []
    for inst in read_block(arguments.db).getInsts():
        master = inst.getMaster()
        if is_fill(master) or master.isBlock():
            continue
        start = start_masters.get(inst.getName())
        if start != master.getName():
            names.append(f"{inst.getName()} {'added' if start is None else 'resized'}")
    if not names:
        fail("no new or resized cell in the ECO's database")
    with open(arguments.out, "w") as stream:
        for line in sorted(names):
            stream.write(line + "\n")
    added = sum(line.endswith(" added") for line in names)
    print(f"new-cells: {added} cells added and {len(names) - added} resized against the start", flush=True)


if __name__ == "__main__":
    main()
