#!/usr/bin/env python3
"""Deliberate test bug: moves the res_valid pin of a final DEF one M4 track (48 nm) south."""

import re
import sys

TRACK_STEP = 48


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: res_valid_pin_moved.py DEF")
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.readlines()

    in_pins = in_pin = False
    for index, line in enumerate(lines):
        if line.startswith("PINS"):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins and re.match(r"\s*- (\S+)", line):
            in_pin = re.match(r"\s*- (\S+)", line).group(1) == "res_valid"
        if not in_pin:
            continue
        match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if not match:
            continue
        x, y = int(match.group(2)), int(match.group(3))
        lines[index] = line.replace(match.group(0), "+ %s ( %d %d )" % (match.group(1), x, y - TRACK_STEP))
        with open(path, "w") as handle:
            handle.writelines(lines)
        print("moved res_valid from y %d to y %d" % (y, y - TRACK_STEP))
        return 0
    raise SystemExit("no placed res_valid pin in %s" % path)


if __name__ == "__main__":
    sys.exit(main())
