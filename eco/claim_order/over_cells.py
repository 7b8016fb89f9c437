#!/usr/bin/env python3
# Start nets whose Metal1 or Metal2 wires run over the cells that the claim order ECO placed
#
# Run inside OpenROAD's Python (openroad -python -no_init over_cells.py ...). The start's routes
# crossed the fill that new cells now stand on, and in run 205 the router spent its passes on
# Metal2 shorts between those wires and the new cells' pins. Such a net loses its wires in the ECO
# and is routed again with the new pins in place.
#
# A cell counts if the start has no cell of its name and master, fill aside. A wire counts if a
# Metal1 or Metal2 segment, or a via from Metal1, overlaps the cell's outline. Nets with no wire in the placed database (those that the ECO routes again
# anyway) are left out. Writes one net name a line, sorted.

import argparse
import bisect
import collections
import sys

import odb

LAYERS = ("Metal1", "Metal2")


def fail(message):
    print(f"over-cells: FAIL {message}", flush=True)
    sys.exit(1)


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no block in {path}")
    return chip.getBlock()


def is_fill(master):
    return master.getName().startswith("sg13g2_fill_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="release 1.1's final database")
    parser.add_argument("--placed", required=True, help="the ECO's database after placement and repair")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start_masters = {inst.getName(): inst.getMaster().getName() for inst in read_block(arguments.start).getInsts()}
    block = read_block(arguments.placed)

    # Outlines of the new and resized cells, by row
    rows = collections.defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_fill(master) or master.isBlock():
            continue
        if start_masters.get(inst.getName()) == master.getName():
            continue
        box = inst.getBBox()
        rows[box.yMin()].append((box.xMin(), box.xMax(), box.yMax()))
    if not rows:
        fail("no new or resized cell in the placed database")
    row_bottoms = sorted(rows)
    row_height = max(top - bottom for bottom in rows for _, _, top in rows[bottom])

    found = set()
    shapes = 0
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        hit = False
        while not hit and walker.getNextPath(path):
            while walker.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    if via is None or via.getBottomLayer().getName() != "Metal1":
                        continue
                elif shape.getTechLayer().getName() not in LAYERS:
                    continue
                shapes += 1
                low = bisect.bisect_left(row_bottoms, shape.yMin() - row_height + 1)
                high = bisect.bisect_right(row_bottoms, shape.yMax() - 1)
                for bottom in row_bottoms[low:high]:
                    for left, right, top in rows[bottom]:
                        if shape.xMax() > left and shape.xMin() < right and shape.yMax() > bottom and shape.yMin() < top:
                            hit = True
                            break
                    if hit:
                        break
                if hit:
                    break
        if hit:
            found.add(net.getName())
    if shapes == 0:
        fail("no Metal1 or Metal2 wire read in the placed database")
    with open(arguments.out, "w") as stream:
        for name in sorted(found):
            stream.write(name + "\n")
    cells = sum(len(items) for items in rows.values())
    print(f"over-cells: {len(found)} start nets run Metal1 or Metal2 over {cells} new or resized cells", flush=True)


if __name__ == "__main__":
    main()
