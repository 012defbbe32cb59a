#!/usr/bin/env python3
"""Deliberate test bug: moves one macro of a final DEF out of its strip into the middle of the logic band."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: macro_into_band.py DEF INSTANCE")
    path, name = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        lines = handle.readlines()

    die = None
    for line in lines:
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = [int(value) for value in match.groups()]
            break
    if die is None:
        raise SystemExit("no DIEAREA in %s" % path)
    middle = (die[1] + die[3]) // 2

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
            current = start.group(1).replace("\\", "")
        if current != name:
            continue
        match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if not match:
            continue
        x, y = int(match.group(2)), int(match.group(3))
        # The macro's lower edge goes to the band's middle, whichever strip it came from
        lines[index] = line.replace(match.group(0), "+ %s ( %d %d )" % (match.group(1), x, middle))
        with open(path, "w") as handle:
            handle.writelines(lines)
        print("moved %s from y %d to y %d" % (name, y, middle))
        return 0
    raise SystemExit("no placed %s in %s" % (name, path))


if __name__ == "__main__":
    sys.exit(main())
