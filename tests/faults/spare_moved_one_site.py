#!/usr/bin/env python3
"""Deliberate test bug: moves one cell of a final DEF one placement site (54 nm) east."""

import re
import sys

SITE_WIDTH = 54


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: spare_moved_one_site.py DEF INSTANCE")
    path, name = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        lines = handle.readlines()

    in_components = False
    current = None
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        start = re.match(r"\s*- (\S+) ", line)
        if start:
            current = start.group(1)
        if current != name:
            continue
        match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if not match:
            continue
        x, y = int(match.group(2)), int(match.group(3))
        lines[index] = line.replace(match.group(0), "+ %s ( %d %d )" % (match.group(1), x + SITE_WIDTH, y))
        with open(path, "w") as handle:
            handle.writelines(lines)
        print("moved %s from x %d to x %d" % (name, x, x + SITE_WIDTH))
        return 0
    raise SystemExit("no placed %s in %s" % (name, path))


if __name__ == "__main__":
    sys.exit(main())
