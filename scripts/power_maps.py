#!/usr/bin/env python3
# Supply maps and tables for the hand-off

import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

import current_density as density

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
DROP_LIMIT = 0.02
PIXEL_UM = 5.0
NETS = ("VDD", "VSS")


class Stop(Exception):
    pass


def fail(message):
    print(f"power_maps: FAIL {message}")
    sys.exit(1)


def say(message):
    print(f"power_maps: {message}", flush=True)


def complete(path):
    """Fail on a missing or empty file, or one whose last line is cut short."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path, "rb") as stream:
        stream.seek(0, os.SEEK_END)
        if stream.tell() == 0:
            fail(f"{path} is empty")
        stream.seek(-1, os.SEEK_END)
        if stream.read(1) != b"\n":
            fail(f"{path} ends inside a line")


def read_table(path, header, delimiter=","):
    complete(path)
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter=delimiter)
        if [cell.strip() for cell in next(reader, [])] != header:
            fail(f"{path}: unexpected header")
        for line, row in enumerate(reader, 2):
            if len(row) != len(header):
                fail(f"{path}:{line}: cannot read '{delimiter.join(row)[:80]}'")
            yield line, row


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        fail(f"{path}:{line}: cannot read '{text}'")
    return value


def read_power(path):
    total = 0.0
    for line, row in read_table(path, POWER_HEADER, "\t"):
        total += number(path, line, row[5])
    return total


def read_supply(path):
    complete(path)
    with open(path) as stream:
        found = re.search(r"^Supply voltage\s*:\s*(\S+) V$", stream.read(), re.M)
    if not found:
        fail(f"{path} gives no supply voltage")
    return float(found.group(1))


def read_drops(path, nominal):
    drops = []
    for line, row in read_table(path, VOLTAGE_HEADER):
        x, y, volts = (number(path, line, text) for text in row[3:6])
        drops.append((abs(volts - nominal), x, y, row[0]))
    if not drops:
        fail(f"{path} holds no node")
    return drops


def stop(message):
    raise Stop(message)


def run_density(arguments, limits):
    """Run the current-density check in this process and keep every item and tap that it reports."""
    lines = []

    def keep(line):
        lines.append(line)
        if not line.startswith("    "):
            say(f"current density: {line}")

    density.say = keep
    density.fail = stop
    density.WORST_SHOWN = sys.maxsize
    saved = sys.argv
    sys.argv = ["current_density.py"] + arguments
    try:
        density.main()
        verdict = "PASS"
    except Stop as ending:
        verdict = str(ending)
    finally:
        sys.argv = saved
    # Items over the limit are the check's own result and still give whole maps and tables
    if verdict != "PASS" and not re.match(r"\d+ items over ", verdict):
        fail(f"current density: {verdict}")

    items = {net: [] for net in NETS}
    layers = {net: {} for net in NETS}
    taps = {net: [] for net in NETS}
    section = None
    known = re.compile(r"limits at |reading supply shapes |shapes: |\S+: \d+ segments$|\S+ taps together: |PASS$")
    for line in lines:
        header = re.match(r"(\S+) (\S+) (grid|inside cell and macro pins, not held): (\d+) items, "
                          r"worst .* = (\d+)% of \S+(?:, (\d+) over)?$", line)
        item = re.match(r"    (\S+) (?:mA/um|mA a cut) \((\S+) mA analysed\), (.*)$", line)
        tap = re.match(r"(\S+) tap (\S+) \((\S+), (\S+)\), (\S+) um wide: "
                       r"(\S+) mA analysed, (\S+) mA at \S+ times$", line)
        if header:
            net, layer, kind, count, share, over = header.groups()
            section = (net, layer, kind == "grid")
            if section[2]:
                layers[net][layer] = {"items": int(count), "share": int(share), "over": int(over or 0), "worst": []}
        elif item and section:
            net, layer, held = section
            if not held:
                continue
            where = item.group(3)
            wire = re.match(r"\S+ \S+ um wide, \((\S+), (\S+)\) to \((\S+), (\S+)\)$", where)
            via = re.match(r"\d+ cuts at \((\S+), (\S+)\)$", where)
            if not (wire or via):
                fail(f"current density: cannot read '{line}'")
            points = [float(value) for value in (wire or via).groups()]
            ratio = float(item.group(1)) / (density.SHARE * limits[layer])
            items[net].append((ratio, points))
            entry = layers[net][layer]
            if len(entry["worst"]) < 3:
                entry["worst"].append((item.group(1), where))
        elif tap:
            net, layer, x, y, width, analysed, scaled = tap.groups()
            taps[net].append((float(x), float(y), float(width), float(analysed), float(scaled)))
        elif not known.match(line):
            fail(f"current density: cannot read '{line}'")
    for net in NETS:
        if not items[net] or not taps[net]:
            fail(f"current density: no grid item or tap reported for {net}")
    return items, layers, taps


def colour(ratio):
    """Pale blue to green to yellow below the limit, red to dark red above it."""
    if ratio >= 1.0:
        stops = ((1.0, (230, 40, 30)), (1.5, (110, 0, 0)))
    else:
        stops = ((0.0, (200, 215, 240)), (0.6, (50, 150, 80)), (1.0, (240, 210, 40)))
    ratio = min(max(ratio, stops[0][0]), stops[-1][0])
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def write_map(path, title, size, values, taps):
    width, height = (int(math.ceil(extent / PIXEL_UM)) + 1 for extent in size)
    legend = 10
    pixels = [[(255, 255, 255)] * width for _ in range(height + legend)]
    for (column, row), ratio in sorted(values.items(), key=lambda value: value[1]):
        reach = 1 if ratio > 1.0 else 0
        for dy in range(-reach, reach + 1):
            for dx in range(-reach, reach + 1):
                if 0 <= height - 1 - row + dy < height and 0 <= column + dx < width:
                    pixels[height - 1 - row + dy][column + dx] = colour(ratio)

    # Mark the taps, and draw the legend from 0 to 150% of the limit with a tick at 100%
    for x, y in taps:
        column, row = int(x / PIXEL_UM), height - 1 - int(y / PIXEL_UM)
        for dy in range(-2, 3):
            for dx in range(-2, 3):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    pixels[row + dy][column + dx] = (0, 0, 0)
    for column in range(width):
        ratio = 1.5 * column / (width - 1)
        for row in range(height + 3, height + legend):
            pixels[row][column] = colour(ratio)
    tick = round((width - 1) / 1.5)
    for row in range(height + 1, height + legend):
        pixels[row][tick] = (0, 0, 0)

    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height + legend, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"tEXt", b"Title\x00" + title.encode("latin-1")))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))
    say(f"wrote {path}, {width} x {height + legend} pixels")


def raster(points):
    """Pixels along a wire from its first to its second end, or the pixel of a via."""
    x0, y0, x1, y1 = points if len(points) == 4 else points * 2
    steps = int(max(abs(x1 - x0), abs(y1 - y0)) / PIXEL_UM) + 1
    for step in range(steps + 1):
        x = x0 + (x1 - x0) * step / steps
        y = y0 + (y1 - y0) * step / steps
        yield int(x / PIXEL_UM), int(y / PIXEL_UM)


def cuts(milliamperes, limit):
    return math.ceil(milliamperes / limit - 1e-9)


def main():
    kit = os.environ.get("PDK_ROOT", "")
    build = os.environ.get("BUILD", "build")
    checks = os.environ.get("CHECKS_DIR", f"{build}/checks")
    parser = argparse.ArgumentParser(description="Current-density and IR-drop maps, tap currents and drops per rail")
    parser.add_argument("--run", default="", help="run that made the sign-off results, for the labels")
    parser.add_argument("--config", default="signoff/quail_lsc.toml")
    parser.add_argument("--signoff", default=f"{build}/signoff/quail_lsc", help="sign-off's folder with ir/ and power/")
    parser.add_argument("--odb", default=f"{build}/quail_lsc/final/quail_lsc.odb")
    parser.add_argument("--lef", default=f"{kit}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
    parser.add_argument("--doc", default="doc", help="folder for the pictures")
    parser.add_argument("--work", default=f"{checks}/power_maps", help="folder for the tables")
    options = parser.parse_args()
    if not options.run:
        fail("no run named for the labels (--run, or RUN= for make)")
    ir = os.path.join(options.signoff, "ir")
    for path in (options.config, options.lef, options.odb):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    for net in NETS:
        for kind in ("current.csv", "voltage.csv", "log"):
            complete(os.path.join(ir, f"{net}.{kind}"))
    os.makedirs(options.work, exist_ok=True)
    os.makedirs(options.doc, exist_ok=True)
    limits = {layer["name"]: layer["limit"] for layer in density.read_limits(options.lef)}
    if not limits.get("TopVia2"):
        fail(f"{options.lef} gives no DC limit for TopVia2")

    # Read the power and the static drop
    power = read_power(os.path.join(options.signoff, "power", "instances.tsv"))
    say(f"power {1e3 * power:.1f} mW from sign-off's instance table")
    supplies = {net: read_supply(os.path.join(ir, f"{net}.log")) for net in NETS}
    supply = max(supplies.values())
    drops = {}
    for net in NETS:
        drops[net] = read_drops(os.path.join(ir, f"{net}.voltage.csv"), supplies[net])
        worst = max(drops[net], key=lambda node: node[0])
        say(f"{net}: {len(drops[net])} nodes, worst drop {1e3 * worst[0]:.2f} mV at {worst[3]} ({worst[1]:.1f}, {worst[2]:.1f})")

    # Run the current-density check
    say("running the current-density check on the same results")
    grid_items, layers, taps = run_density(["--config", options.config, "--ir", ir, "--odb", options.odb,
                                            "--lef", options.lef, "--work", options.work], limits)
    for net in NETS:
        over = sum(entry["over"] for entry in layers[net].values())
        say(f"{net}: {len(grid_items[net])} grid items, {over} over, {len(taps[net])} taps")

    # Draw the maps over the extent of the analysed grid
    size = [0.0, 0.0]
    for net in NETS:
        for _, x, y, _ in drops[net]:
            size = [max(size[0], x), max(size[1], y)]
        for _, points in grid_items[net]:
            size = [max(size[0], *points[0::2]), max(size[1], *points[1::2])]
    for net in NETS:
        values = {}
        for ratio, points in grid_items[net]:
            for pixel in raster(points):
                values[pixel] = max(values.get(pixel, 0.0), ratio)
        tap_points = [(x, y) for x, y, *_ in taps[net]]
        title = f"Quail-LSC {net} current density at {density.SCALE} times against {density.SHARE:.0%} of the LEF limit"
        write_map(os.path.join(options.doc, f"power_density_{net}.png"), f"{title}, run {options.run}", size, values, tap_points)
        # Spread each node over two pixel rows, since a rail's cells lie on every other row boundary
        values = {}
        for drop, x, y, _ in drops[net]:
            for row in (int(y / PIXEL_UM), int(y / PIXEL_UM) + 1):
                pixel = (int(x / PIXEL_UM), row)
                values[pixel] = max(values.get(pixel, 0.0), drop * density.SCALE / (DROP_LIMIT * supply))
        title = f"Quail-LSC {net} static drop at {density.SCALE} times against {DROP_LIMIT:.0%}"
        write_map(os.path.join(options.doc, f"power_ir_{net}.png"), f"{title}, run {options.run}", size, values, tap_points)

    # Write the tables
    via_limit = limits["TopVia2"]
    text = [f".. Generated by scripts/power_maps.py (make power-maps) from run {options.run}'s sign-off power and IR results with {options.config}.", "",
            f"Run {options.run}: {1e3 * power:.1f} mW, supply {supply:g} V", ""]
    text += [".. list-table:: Static drop per rail", "   :header-rows: 1", ""]
    text += ["   * - Rail", "     - Worst drop", f"     - At {density.SCALE} times", f"     - Limit at {density.SCALE} times",
             "     - Worst node"]
    for net in NETS:
        drop, x, y, instance = max(drops[net], key=lambda node: node[0])
        scaled = drop * density.SCALE
        text += [f"   * - {net}", f"     - {1e3 * drop:.1f} mV, {100 * drop / supply:.2f}%",
                 f"     - {1e3 * scaled:.1f} mV, {100 * scaled / supply:.2f}%",
                 f"     - {1e3 * DROP_LIMIT * supply:.1f} mV, {100 * DROP_LIMIT:.0f}%", f"     - ``{instance}`` ({x:.1f}, {y:.1f})"]
    text += ["", f".. list-table:: Current per tap and TopVia2 cuts at {density.SCALE} times", "   :header-rows: 1", ""]
    text += ["   * - Rail", "     - Edge", "     - Tap (x, y) um", "     - Width", "     - Current", f"     - At {density.SCALE} times",
             f"     - Cuts at {via_limit:g} mA", f"     - Cuts at {density.SHARE * via_limit:g} mA"]
    for net in NETS:
        for x, y, width, analysed, scaled in taps[net]:
            edge = "south" if y < size[1] / 2 else "north"
            text += [f"   * - {net}", f"     - {edge}", f"     - ({x:.2f}, {y:.2f})", f"     - {width:.2f} um", f"     - {analysed:.1f} mA",
                     f"     - {scaled:.1f} mA", f"     - {cuts(scaled, via_limit)}", f"     - {cuts(scaled, density.SHARE * via_limit)}"]
    text += ["", f".. list-table:: Worst grid item per layer at {density.SCALE} times against {density.SHARE:.0%} of the LEF limit",
             "   :header-rows: 1", ""]
    text += ["   * - Rail", "     - Layer", "     - Items", "     - Over", "     - Worst", "     - Share", "     - Where"]
    for net in NETS:
        for layer, entry in layers[net].items():
            worst, where = entry["worst"][0]
            unit = "mA/um" if "wide" in where else "mA a cut"
            text += [f"   * - {net}", f"     - {layer}", f"     - {entry['items']}", f"     - {entry['over']}",
                     f"     - {worst} {unit}", f"     - {entry['share']}%", f"     - {where}"]
    text += ["", f"Three worst grid items per layer at {density.SCALE} times:", "", "::", ""]
    for net in NETS:
        for layer, entry in layers[net].items():
            for worst, where in entry["worst"]:
                unit = "mA/um" if "wide" in where else "mA a cut"
                text.append(f"   {net} {layer:<9} {worst:>6} {unit:<8}  {where}")
    tables = os.path.join(options.work, "power_tables.rst")
    with open(tables, "w") as stream:
        stream.write("\n".join(text) + "\n")
    say(f"wrote {tables}")
    say("done")


if __name__ == "__main__":
    main()
