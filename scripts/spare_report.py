#!/usr/bin/env python3
"""Count, area and spread of the spare cells in a finished DEF, and the spares still free by region."""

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
    blocks = []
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
                if (macro["class"] or "").startswith("BLOCK"):
                    blocks.append((y / units, y / units + macro["size"][1]))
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
    inventory(arguments.def_file, spares, blocks)
    return 0


def spare_connections(def_file, names):
    """Nets on the pins of the named cells, as {cell: {pin: net}}."""
    pins = {name: {} for name in names}
    in_nets = False
    net = None
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+ ROUTED")[0]):
                if cell in pins:
                    pins[cell][pin] = net
    return pins


def inventory(def_file, spares, blocks):
    """Spare cells still free, by kind and by region of the floorplan.

    A spare is in use once a pin of it is on a net other than its group's tie net. The regions are
    the pin channels of the south and north macro strips, and the core between them in thirds from
    west to east.
    """
    names = [name for name, _, _ in spares]
    connections = spare_connections(def_file, names)
    middle = (max(top for _, top in blocks) + min(bottom for bottom, _ in blocks)) / 2 if blocks else 0
    south_top = max((top for bottom, top in blocks if top < middle), default=None)
    north_bottom = min((bottom for bottom, top in blocks if bottom > middle), default=None)
    xs = [x for _, _, (x, _) in spares]
    west, east = min(xs), max(xs)

    def region(x, y):
        if south_top is not None and y < south_top:
            return "south strip"
        if north_bottom is not None and y > north_bottom:
            return "north strip"
        third = int(3 * (x - west) / (east - west + 1e-9))
        return "core " + ("west", "centre", "east")[min(third, 2)]

    members = {}
    for name, _, centre in spares:
        match = re.match(r"^spare_(\d+)_(.+?)(?:_\d+)?$", name)
        if match:
            members.setdefault(match.group(1), []).append((name, match.group(2), centre))
    group_region = {}
    for group, cells in members.items():
        x = sum(centre[0] for _, _, centre in cells) / len(cells)
        y = sum(centre[1] for _, _, centre in cells) / len(cells)
        group_region[group] = region(x, y)

    kinds = []
    table = {}
    used = []
    for group in sorted(members, key=int):
        for name, kind, _ in members[group]:
            if kind not in kinds:
                kinds.append(kind)
            low = "spare_%s_low" % group
            in_use = any(net != low for net in connections.get(name, {}).values())
            row = table.setdefault(group_region[group], {"groups": set(), "used": 0})
            row["groups"].add(group)
            if in_use:
                row["used"] += 1
                used.append(name)
            else:
                row[kind] = row.get(kind, 0) + 1
    order = ["south strip", "core west", "core centre", "core east", "north strip"]
    print("spares still free by region (a group's tie cells serve its own inputs):")
    print("  %-12s %6s %s %6s" % ("region", "groups", " ".join("%7s" % kind for kind in kinds), "used"))
    for name in order + sorted(set(table) - set(order)):
        if name not in table:
            continue
        row = table[name]
        print("  %-12s %6d %s %6d" % (name, len(row["groups"]), " ".join("%7d" % row.get(kind, 0) for kind in kinds),
                                    row["used"]))
    print("spare cells in use: %d%s" % (len(used), " (%s)" % ", ".join(sorted(used)) if used else ""))


if __name__ == "__main__":
    sys.exit(main())
