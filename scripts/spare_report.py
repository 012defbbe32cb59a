#!/usr/bin/env python3
"""Count, area and spread of the spare cells in a finished DEF."""

import argparse
import math
import re
import sys

from defparse import Lef, kit_lefs

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
GROUP = re.compile(r"^spare_(\d+)_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    lef = Lef(kit_lefs())
    units = None
    spares = []
    cells = []
    in_components = False
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                macro = lef.macros.get(master)
                if macro is None:
                    sys.exit("spare report: no LEF for %s" % master)
                if not (macro["class"] or "").startswith("CORE") or master.startswith(("FILLER", "TAPCELL")):
                    continue
                width, height = macro["size"]
                centre = (x / units + width / 2, y / units + height / 2)
                record = (name, width * height, centre)
                if name.startswith("spare_"):
                    spares.append(record)
                else:
                    cells.append(record)
    if units is None or not cells:
        sys.exit("spare report: no units or no standard cells in %s" % arguments.def_file)
    if not spares:
        sys.exit("spare report: no spare cells in %s" % arguments.def_file)

    # Groups by their number, each at the mean of its cells
    groups = {}
    for name, _, centre in spares:
        match = GROUP.match(name)
        if match:
            groups.setdefault(int(match.group(1)), []).append(centre)
    centres = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for points in groups.values()]

    # Manhattan distance from each logic cell to the nearest group
    distances = sorted(min(abs(x - gx) + abs(y - gy) for gx, gy in centres) for _, _, (x, y) in cells)

    def percentile(share):
        return distances[min(len(distances) - 1, int(math.ceil(share * len(distances))) - 1)]

    spare_area = sum(area for _, area, _ in spares)
    cell_area = sum(area for _, area, _ in cells)
    print("spare cells %d in %d groups, %d outside groups" % (len(spares), len(groups),
                                                           len(spares) - sum(len(p) for p in groups.values())))
    print("spare area %.1f um2, %.2f%% of the other standard cells (%.1f um2, %d cells)"
          % (spare_area, 100.0 * spare_area / cell_area, cell_area, len(cells)))
    print("distance from a standard cell to the nearest group: median %.1f um, 95%% %.1f um, largest %.1f um"
          % (percentile(0.5), percentile(0.95), distances[-1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
