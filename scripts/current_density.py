#!/usr/bin/env python3
# Supply current density check

import argparse
import csv
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

SCALE = 1.25
SHARE = 0.60
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 10.0
VIA_REACH_UM = 5.0
WORST_SHOWN = 3
GRID = ("strap", "port", "via-metal")


def fail(message):
    print(f"current_density: FAIL {message}")
    sys.exit(1)


def say(message):
    print(f"current_density: {message}", flush=True)


def read_limits(path):
    """Layer order, kind and DC current limit of every routing and cut layer of the technology LEF."""
    layers = []
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].strip()
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            # A layer's own block opens with its bare name; LAYER lines in vias and properties end in ';'
            if words[0] == "LAYER" and current is None and len(words) == 2:
                current = {"name": words[1], "type": None, "limit": None}
            elif current and words[0] == "END" and len(words) >= 2 and words[1] == current["name"]:
                if current["type"] in ("ROUTING", "CUT"):
                    layers.append(current)
                current = None
            elif current and words[0] == "TYPE":
                current["type"] = words[1]
            elif current and words[0] == "DCCURRENTDENSITY":
                # Only the single-value form is read: a width or cut-area table would need more.
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    fail(f"{path}:{number}: cannot read '{line}'")
                current["limit"] = float(words[2])
    if not layers:
        fail(f"no routing or cut layers in {path}")
    return layers


class Boxes:
    """Rectangles in micrometres, bucketed on a grid for point queries."""

    def __init__(self):
        self.items = []
        self.grid = defaultdict(list)

    def add(self, box, data):
        index = len(self.items)
        self.items.append((box, data))
        for gx in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
            for gy in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
                self.grid[(gx, gy)].append(index)

    def near(self, point, reach=0.0):
        found = set()
        for gx in range(int((point[0] - reach) // BUCKET_UM), int((point[0] + reach) // BUCKET_UM) + 1):
            for gy in range(int((point[1] - reach) // BUCKET_UM), int((point[1] + reach) // BUCKET_UM) + 1):
                found.update(self.grid.get((gx, gy), ()))
        return [self.items[index] for index in found]


def inside(point, box, slack=0.0005):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


def overlap(one, other):
    return one[0] <= other[2] and other[0] <= one[2] and one[1] <= other[3] and other[1] <= one[3]


def distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def place(box, orient, width, height, x, y):
    """Master coordinates to die coordinates, with (x, y) the lower left of the placed outline."""
    corners = [(box[0], box[1]), (box[2], box[3])]
    moved = []
    for px, py in corners:
        if orient == "R0":
            moved.append((px, py))
        elif orient == "R90":
            moved.append((height - py, px))
        elif orient == "R180":
            moved.append((width - px, height - py))
        elif orient == "R270":
            moved.append((py, width - px))
        elif orient == "MX":
            moved.append((px, height - py))
        elif orient == "MY":
            moved.append((width - px, py))
        elif orient == "MXR90":
            moved.append((py, px))
        elif orient == "MYR90":
            moved.append((height - py, width - px))
        else:
            fail(f"unknown orientation {orient}")
    (ax, ay), (bx, by) = moved
    return (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)


def read_shapes(path, nets):
    """Conductors per net and layer, and via cut arrays per net and cut layer."""
    wires = defaultdict(Boxes)
    vias = defaultdict(Boxes)
    masters = {}
    terms = defaultdict(list)
    units = None
    counts = defaultdict(int)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.rstrip("\n").split("\t")
            kind = words[0]
            try:
                if kind == "units":
                    units = float(words[1])
                elif kind == "wire":
                    box = tuple(int(value) / units for value in words[3:7])
                    wires[(words[1], words[2])].add(box, words[7])
                    counts[words[7]] += 1
                elif kind == "via":
                    box = tuple(int(value) / units for value in words[3:7])
                    vias[(words[1], words[2])].add(box, int(words[7]))
                    counts["via"] += 1
                elif kind == "master":
                    masters[words[1]] = (int(words[2]) / units, int(words[3]) / units, words[4])
                elif kind == "term":
                    box = tuple(int(value) / units for value in words[4:8])
                    terms[words[1]].append((words[2], words[3], box))
                elif kind == "inst":
                    width, height, label = masters[words[2]]
                    x, y = int(words[4]) / units, int(words[5]) / units
                    supply = dict(zip(words[6::2], words[7::2]))
                    for term, layer, box in terms[words[2]]:
                        if supply.get(term) in nets:
                            wires[(supply[term], layer)].add(place(box, words[3], width, height, x, y), label)
                            counts[label] += 1
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError, KeyError, TypeError):
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    if units is None:
        fail(f"{path} has no units line")
    return wires, vias, counts


def read_segments(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [cell.strip() for cell in header] != HEADER:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                first = (row[0].strip(), float(row[1]), float(row[2]))
                second = (row[3].strip(), float(row[4]), float(row[5]))
                amperes = float(row[6])
            except ValueError:
                fail(f"{path}:{number}: cannot read '{','.join(row)}'")
            if not math.isfinite(amperes):
                fail(f"{path}:{number}: current {row[6]}")
            rows.append((first, second, abs(amperes)))
    if not rows:
        fail(f"{path} holds no segment")
    return rows


def main():
    kit = os.environ.get("PDK_ROOT", "")
    build = os.environ.get("BUILD", "build")
    checks = os.environ.get("CHECKS_DIR", f"{build}/checks")
    parser = argparse.ArgumentParser(description="Hold supply wires and vias to the technology LEF's DC current limit")
    parser.add_argument("--config", default="signoff/quail_lsc.toml", help="sign-off configuration with the [power] sources")
    parser.add_argument("--ir", default=f"{build}/signoff/quail_lsc/ir", help="folder with NET.current.csv")
    parser.add_argument("--odb", help="routed database (default: the configuration's [files] odb)")
    parser.add_argument("--def", dest="def_file", help="a DEF to read in place of a database")
    parser.add_argument("--lef", default=f"{kit}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
    parser.add_argument("--work", default=f"{checks}/current_density")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    options = parser.parse_args()

    # Limits
    for path in (options.config, options.lef):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    layers = read_limits(options.lef)
    kinds = {layer["name"]: layer["type"] for layer in layers}
    limits = {layer["name"]: layer["limit"] for layer in layers}
    order = [layer["name"] for layer in layers]
    cut_between = {}
    for index in range(1, len(order) - 1):
        if kinds[order[index]] == "CUT" and kinds[order[index - 1]] == "ROUTING" and kinds[order[index + 1]] == "ROUTING":
            cut_between[frozenset((order[index - 1], order[index + 1]))] = order[index]
    say(f"limits at {SHARE:.0%} of the LEF's, currents times {SCALE}: " + ", ".join(
        f"{name} {SHARE * limits[name]:.3g} mA{'/um' if kinds[name] == 'ROUTING' else ' a cut'}"
        for name in order if limits[name] is not None))

    # Taps
    with open(options.config, "rb") as stream:
        config = tomllib.load(stream)
    sources = config.get("power", {}).get("sources", {})
    for net in options.nets:
        if not sources.get(net):
            fail(f"{options.config} gives no power.sources for {net}")
        if not os.path.isfile(os.path.join(options.ir, f"{net}.current.csv")):
            fail(f"missing {os.path.join(options.ir, net + '.current.csv')}")

    # Supply shapes from the database or DEF
    os.makedirs(options.work, exist_ok=True)
    shapes = os.path.join(options.work, "shapes.tsv")
    environment = dict(os.environ, SHAPES_OUT=shapes)
    if options.def_file:
        environment.update(SHAPES_DEF=options.def_file, SHAPES_LEF=options.lef, SHAPES_ODB="")
        source = options.def_file
    else:
        source = options.odb or config.get("files", {}).get("odb")
        environment.update(SHAPES_ODB=source or "")
    if not source or not os.path.isfile(source):
        fail(f"missing layout {source}")
    say(f"reading supply shapes of {source}")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "supply_shapes.tcl")
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", script],
                                env=environment, capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        fail("openroad not found")
    except subprocess.TimeoutExpired:
        fail("openroad timed out reading the shapes")
    with open(os.path.join(options.work, "shapes.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or "supply_shapes: nets" not in result.stdout or re.search(r"^(ERROR|Error)", result.stdout + result.stderr, re.M):
        print((result.stdout + result.stderr)[-2000:])
        fail("openroad could not write the supply shapes")
    wires, vias, counts = read_shapes(shapes, set(options.nets))
    say("shapes: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))

    over = 0
    for net in options.nets:
        rows = read_segments(os.path.join(options.ir, f"{net}.current.csv"))
        say(f"{net}: {len(rows)} segments")

        # Wires: the widest conductor that holds both ends of a segment
        # Taking the widest single shape never exceeds the width of the shapes' union.
        results = defaultdict(list)
        in_pins = defaultdict(list)
        unmatched = []
        via_current = defaultdict(float)
        via_data = {}
        for first, second, amperes in rows:
            if first[0] == second[0]:
                layer = first[0]
                if layer not in kinds:
                    fail(f"{net}: layer {layer} is not in the technology LEF")
                p, q = first[1:], second[1:]
                best = None
                for box, label in wires[(net, layer)].near(p):
                    if inside(p, box) and inside(q, box):
                        if p[1] == q[1] and p[0] != q[0]:
                            width = box[3] - box[1]
                        elif p[0] == q[0] and p[1] != q[1]:
                            width = box[2] - box[0]
                        else:
                            width = min(box[2] - box[0], box[3] - box[1])
                        if best is None or (width, label in GRID) > (best[0], best[1] in GRID):
                            best = (width, label)
                if best is None:
                    # A segment across two touching shapes, as in an L-shaped cell pin: the narrower one counts
                    holding_p = [(box, label) for box, label in wires[(net, layer)].near(p) if inside(p, box)]
                    holding_q = [(box, label) for box, label in wires[(net, layer)].near(q) if inside(q, box)]
                    for box_p, label in holding_p:
                        for box_q, _ in holding_q:
                            if overlap(box_p, box_q):
                                width = min(box_p[2] - box_p[0], box_p[3] - box_p[1], box_q[2] - box_q[0], box_q[3] - box_q[1])
                                if best is None or width > best[0]:
                                    best = (width, label)
                if best is None:
                    unmatched.append((first, second, amperes))
                    continue
                width, label = best
                density = 1e3 * amperes * SCALE / width
                where = f"{label} {width:.2f} um wide, ({p[0]:.2f}, {p[1]:.2f}) to ({q[0]:.2f}, {q[1]:.2f})"
                if label in GRID:
                    results[layer].append((density, amperes, where))
                else:
                    in_pins[layer].append((density, amperes, where))
                continue

            # Vias: the cut array nearest to either end; its rows add up
            cut = cut_between.get(frozenset((first[0], second[0])))
            if cut is None:
                fail(f"{net}: a segment joins {first[0]} and {second[0]}, which no single cut layer joins")
            best = None
            for point in (first[1:], second[1:]):
                for index, (box, cuts) in enumerate(vias[(net, cut)].near(point, VIA_REACH_UM)):
                    gap = distance(point, box)
                    if gap <= VIA_REACH_UM and (best is None or gap < best[0]):
                        best = (gap, box, cuts)
            if best is None:
                unmatched.append((first, second, amperes))
                continue
            _, box, cuts = best
            via_current[(cut, box)] += amperes
            via_data[(cut, box)] = cuts
        for (cut, box), amperes in via_current.items():
            cuts = via_data[(cut, box)]
            density = 1e3 * amperes * SCALE / cuts
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            results[cut].append((density, amperes, f"{cuts} cuts at ({centre[0]:.2f}, {centre[1]:.2f})"))

        if unmatched:
            for first, second, amperes in unmatched[:5]:
                say(f"{net}: no shape holds {first[0]} ({first[1]}, {first[2]}) to {second[0]} ({second[1]}, {second[2]}), {amperes:.3g} A")
            fail(f"{net}: {len(unmatched)} segments lie on no shape of the layout")

        # Worst items per layer
        # Segments inside cell and macro pins run on the kit's own layout, which the grid cannot
        # widen: they are listed with their worst figure and not held to the limit.
        for layer in order:
            for items, title, held in ((results[layer], "grid", True), (in_pins[layer], "inside cell and macro pins, not held", False)):
                if not items:
                    continue
                if limits[layer] is None:
                    fail(f"{net}: {layer} carries current but has no DCCURRENTDENSITY in the LEF")
                allowed = SHARE * limits[layer]
                unit = "mA/um" if kinds[layer] == "ROUTING" else "mA a cut"
                items.sort(key=lambda item: item[0], reverse=True)
                failing = sum(1 for item in items if item[0] > allowed)
                if held:
                    over += failing
                say(f"{net} {layer} {title}: {len(items)} items, worst {items[0][0]:.3g} {unit} = "
                    f"{100 * items[0][0] / allowed:.0f}% of {allowed:.3g}{', ' + str(failing) + ' over' if failing else ''}")
                for density, amperes, where in items[:WORST_SHOWN]:
                    say(f"    {density:.3g} {unit} ({1e3 * amperes:.3g} mA analysed), {where}")

        # Current per tap
        # As sign-off feeds it: a square of the wire's width at the point, or the nearest node on that wire.
        nodes = defaultdict(set)
        for first, second, _ in rows:
            nodes[first[0]].add(first[1:])
            nodes[second[0]].add(second[1:])
        total = 0.0
        for layer, x, y in sources[net]:
            point = (float(x), float(y))
            under = [box for box, label in wires[(net, layer)].near(point) if label in GRID and inside(point, box)]
            if not under:
                fail(f"{net}: the tap at {layer} ({x}, {y}) lies on no wire")
            wire = max(under, key=lambda box: min(box[2] - box[0], box[3] - box[1]))
            side = min(wire[2] - wire[0], wire[3] - wire[1])
            left = min(max(point[0] - side / 2, wire[0]), wire[2] - side)
            low = min(max(point[1] - side / 2, wire[1]), wire[3] - side)
            square = (left, low, left + side, low + side)
            region = {node for node in nodes[layer] if inside(node, square)}
            if not region:
                candidates = [node for node in nodes[layer] if inside(node, wire)]
                if not candidates:
                    fail(f"{net}: no node of the analysis lies on the tap at {layer} ({x}, {y})")
                region = {min(candidates, key=lambda node: distance(node, square))}
            amperes = 0.0
            for first, second, current in rows:
                ends = (first[0] == layer and first[1:] in region) + (second[0] == layer and second[1:] in region)
                if ends == 1:
                    amperes += current
            total += amperes
            say(f"{net} tap {layer} ({float(x):.2f}, {float(y):.2f}), {side:.2f} um wide: {1e3 * amperes:.3g} mA analysed, "
                f"{1e3 * SCALE * amperes:.3g} mA at {SCALE} times")
        say(f"{net} taps together: {1e3 * total:.4g} mA analysed, {1e3 * SCALE * total:.4g} mA at {SCALE} times")

    if over:
        fail(f"{over} items over {SHARE:.0%} of the LEF's limit at {SCALE} times the current")
    say("PASS")


if __name__ == "__main__":
    main()
