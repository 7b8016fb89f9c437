#!/usr/bin/env python3
# Layout delta between two DEF files

import argparse
import hashlib
import re
import sys

FILL = re.compile(r"sg13g2_fill_\d+$")


def log(message):
    print(f"delta: {message}", flush=True)


def statements(path, section):
    """The statements of one DEF section, each joined into one line."""
    inside = False
    current = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                break
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(current)
                current = []


def read_layout(path):
    """Cells with master and place, and nets with their pins and a digest of their wiring."""
    cells = {}
    for text in statements(path, "COMPONENTS"):
        words = text.split()
        name, master = words[1], words[2]
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        cells[name] = (master, place.groups() if place else None)
    nets = {}
    for text in statements(path, "NETS"):
        name = text.split()[1]
        head, _, wiring = text.partition(" + ")
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
        nets[name] = (pins, hashlib.sha256(wiring.encode()).hexdigest())
    if not cells or not nets:
        raise SystemExit(f"delta: FAIL no COMPONENTS or NETS in {path}")
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    log(f"reading {arguments.start}")
    start_cells, start_nets = read_layout(arguments.start)
    log(f"reading {arguments.final}")
    final_cells, final_nets = read_layout(arguments.final)

    # Sort the cells
    kinds = {"added": [], "removed": [], "resized": [], "moved": [], "fill added": [], "fill removed": [], "fill replaced": []}
    for name, (master, place) in final_cells.items():
        if name not in start_cells:
            kinds["fill added" if FILL.match(master) else "added"].append(f"{name} {master}")
    for name, (master, place) in start_cells.items():
        if name not in final_cells:
            kinds["fill removed" if FILL.match(master) else "removed"].append(f"{name} {master}")
            continue
        final_master, final_place = final_cells[name]
        if final_master != master:
            kinds["fill replaced" if FILL.match(master) else "resized"].append(f"{name} {master} {final_master}")
        if final_place != place:
            kinds["moved"].append(f"{name} {' '.join(place or ())} to {' '.join(final_place or ())}")

    # Sort the nets
    nets = {"new": [], "gone": [], "pins changed": [], "rerouted": []}
    for name, (pins, wiring) in final_nets.items():
        if name not in start_nets:
            nets["new"].append(name)
        elif start_nets[name][0] != pins:
            nets["pins changed"].append(name)
        elif start_nets[name][1] != wiring:
            nets["rerouted"].append(name)
    nets["gone"] = [name for name in start_nets if name not in final_nets]
    routed = len(nets["new"]) + len(nets["pins changed"]) + len(nets["rerouted"])

    # Write the report
    lines = [
        f"start {arguments.start}",
        f"final {arguments.final}",
        "",
        f"cells added {len(kinds['added'])}",
        f"cells removed {len(kinds['removed'])}",
        f"cells resized {len(kinds['resized'])}",
        f"cells moved {len(kinds['moved'])}",
        f"fill added {len(kinds['fill added'])}",
        f"fill removed {len(kinds['fill removed'])}",
        f"fill replaced by another fill cell of its name {len(kinds['fill replaced'])}",
        f"nets routed anew {routed}: {len(nets['new'])} new, {len(nets['pins changed'])} with changed pins, "
        f"{len(nets['rerouted'])} with the same pins",
        f"nets removed {len(nets['gone'])}",
    ]
    for kind, items in list(kinds.items()) + [(f"nets {kind}", items) for kind, items in nets.items()]:
        lines += ["", f"{kind}:"] + [f"  {item}" for item in sorted(items)]
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines[3:12]:
        log(line)
    if kinds["moved"]:
        log(f"{len(kinds['moved'])} start cells moved, such as {sorted(kinds['moved'])[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
