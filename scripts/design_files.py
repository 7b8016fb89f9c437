#!/usr/bin/env python3
# RTL files of a design description

import json
import os
import sys


def fail(message):
    print(f"design_files: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) < 2:
        fail("usage: design_files.py DESIGN_JSON [FILE_NAME ...]")
    description = sys.argv[1]

    # Read the file list
    if not os.path.isfile(description):
        fail(f"missing {description}")
    try:
        with open(description) as stream:
            files = json.load(stream)["files"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the files of {description}: {error}")
    if not files:
        fail(f"{description} lists no files")

    # Print every file, or the one listed under each name given
    if len(sys.argv) == 2:
        print("\n".join(files))
        return
    for name in sys.argv[2:]:
        found = [path for path in files if os.path.basename(path) == name]
        if len(found) != 1:
            fail(f"{description} lists {name} {len(found)} times")
        print(found[0])


if __name__ == "__main__":
    main()
