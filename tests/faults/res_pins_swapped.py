#!/usr/bin/env python3
"""Deliberate test bug: swaps the places of the res_valid and res_ready pins of a final DEF."""

import re
import sys

SWAPPED = ("res_valid", "res_ready")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: res_pins_swapped.py DEF")
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.readlines()

    # Line and place of each pin's placement
    places = {}
    in_pins = False
    pin = None
    for index, line in enumerate(lines):
        if line.startswith("PINS"):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins and re.match(r"\s*- (\S+)", line):
            pin = re.match(r"\s*- (\S+)", line).group(1)
        match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if in_pins and pin in SWAPPED and match:
            places[pin] = (index, match)

    if set(places) != set(SWAPPED):
        raise SystemExit("no placed %s and %s pins in %s" % (SWAPPED + (path,)))
    first, second = (places[name] for name in SWAPPED)
    lines[first[0]] = lines[first[0]].replace(first[1].group(0), second[1].group(0))
    lines[second[0]] = lines[second[0]].replace(second[1].group(0), first[1].group(0))
    with open(path, "w") as handle:
        handle.writelines(lines)
    print("swapped the places of %s and %s" % SWAPPED)
    return 0


if __name__ == "__main__":
    sys.exit(main())
