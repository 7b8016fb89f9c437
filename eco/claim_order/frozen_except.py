#!/usr/bin/env python3
# Frozen exceptions of the claim_order level

import argparse
import re
import sys

BEGIN = "# Exceptions written by eco/claim_order/frozen_except.py from the ECO's cone and fill reports"
END = "# End of the written exceptions"


def log(message):
    print(f"frozen-except: {message}", flush=True)


def fail(message):
    log(f"FAIL {message}")
    sys.exit(1)


def cone_cells(path):
    """The released cells that the patch removes, from the cone report's 'removed' list."""
    names = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if re.match(r"^removed \d+$", line):
                inside = True
                expected = int(line.split()[1])
                continue
            if inside:
                if not line.startswith("  "):
                    break
                names.append(line.split()[0])
    if not inside:
        fail(f"no 'removed' list in {path}")
    if len(names) != expected:
        fail(f"{path} announces {expected} removed cells and lists {len(names)}")
    return names


def fill_cells(path):
    """The fill cells that new cells displace, one 'NAME MASTER' line each."""
    names = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 2 or not words[1].startswith("sg13g2_fill_"):
                fail(f"{path}:{number}: not a fill cell line: {line.strip()}")
            names.append(words[0])
    return names


def main():
    parser = argparse.ArgumentParser(description="Write the [frozen] exceptions of the claim_order configuration")
    parser.add_argument("--cone", required=True, help="the plan's cone report")
    parser.add_argument("--fill", required=True, help="the ECO's list of displaced fill cells")
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args()

    cone = cone_cells(arguments.cone)
    fill = fill_cells(arguments.fill)
    log(f"{len(cone)} cone cells from {arguments.cone}, {len(fill)} fill cells from {arguments.fill}")

    # Replace the block between the markers
    # Sign-off prints a cell's name with its escapes, and TOML needs its own for the backslash.
    with open(arguments.config) as stream:
        text = stream.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        fail(f"{arguments.config} does not hold the markers once each")
    entries = [f'  "{name}",'.replace("\\", "\\\\") for name in sorted(cone) + sorted(fill)]
    block = "\n".join([BEGIN, "except = ["] + entries + ["]", END])
    head, rest = text.split(BEGIN)
    _, tail = rest.split(END)
    with open(arguments.config, "w") as stream:
        stream.write(head + block + tail)
    log(f"wrote {len(entries)} exceptions into {arguments.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
