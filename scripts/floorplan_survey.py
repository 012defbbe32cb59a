#!/usr/bin/env python3
"""Cell density and global-route usage of the logic band, the read-bus meeting area and the pin channels."""

import argparse
import bisect
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defparse  # noqa: E402

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
# Read buses of the eight banks meet at the two aligners
ALIGNERS = ("u_filter_gather.", "u_compare_gather.")
ALIGNER_MARGIN = 2.0
WINDOW_GCELLS = 9
CHANNEL_TOLERANCE = 0.1
MOUTH = 10.0


def read_macros(path):
    """Boxes of the macro lines of the macro stage's log, in microns."""
    macros = {}
    pattern = re.compile(r"^macro\s+(\S+)\s+(\S+)\s+(\S+)\s+\(([\d.]+) ([\d.]+)\)\s+\(([\d.]+) ([\d.]+)\)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name, instance, orient = match.group(1, 2, 3)
                box = tuple(float(value) for value in match.group(4, 5, 6, 7))
                macros[name] = {"instance": instance.replace("\\", ""), "orient": orient, "box": box}
    if not macros:
        sys.exit("no macro lines in %s" % path)
    return macros


def read_pitches(path):
    """Preferred direction and track pitch of each routing layer of the tech LEF."""
    layers = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
            elif name and words[0] == "DIRECTION":
                layers.setdefault(name, {})["direction"] = words[1]
            elif name and words[0] == "PITCH" and "values" not in layers.get(name, {}):
                layers.setdefault(name, {})["values"] = [float(value) for value in words[1:3]]
    # A pair of pitches is x then y, and a layer's tracks step across its direction
    for layer in layers.values():
        values = layer.get("values", [0.0])
        layer["pitch"] = values[-1] if layer.get("direction") == "HORIZONTAL" else values[0]
    return layers


def read_guides(path):
    """Guide boxes of each routing layer, in dbu.

    A box spans whole gcells and its wire runs from the centre of the first gcell to the centre of
    the last, so a box of one gcell is a via or pin access and carries no length.
    """
    segments = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5 or words[4] not in LAYERS:
                continue
            x1, y1, x2, y2 = (int(value) for value in words[:4])
            segments[words[4]].append((x1, y1, x2, y2))
    return segments


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def covered(intervals, low, high):
    total = 0
    for start, end in intervals:
        if end <= low:
            continue
        if start >= high:
            break
        total += min(end, high) - max(start, low)
    return total


class Tracks:
    """Track positions of one layer, with the stretches of each track that straps, blockages or macros take."""

    def __init__(self, horizontal, positions):
        self.horizontal = horizontal
        self.positions = sorted(set(positions))
        self.blocked = collections.defaultdict(list)

    def block(self, box, reach):
        x1, y1, x2, y2 = box
        cross_low, cross_high, along_low, along_high = (y1, y2, x1, x2) if self.horizontal else (x1, x2, y1, y2)
        first = bisect.bisect_left(self.positions, cross_low - reach)
        last = bisect.bisect_right(self.positions, cross_high + reach)
        for index in range(first, last):
            self.blocked[index].append((along_low, along_high))

    def finish(self):
        for index in self.blocked:
            self.blocked[index] = merge(self.blocked[index])

    def available(self, box):
        x1, y1, x2, y2 = box
        cross_low, cross_high, along_low, along_high = (y1, y2, x1, x2) if self.horizontal else (x1, x2, y1, y2)
        first = bisect.bisect_left(self.positions, cross_low)
        last = bisect.bisect_left(self.positions, cross_high)
        total = 0
        for index in range(first, last):
            total += along_high - along_low - covered(self.blocked.get(index, []), along_low, along_high)
        return total


def used_length(segments, horizontal, box, gcell):
    """Wire length inside a box, each segment weighted by the share of its gcell row inside the box."""
    x1, y1, x2, y2 = box
    total = 0.0
    for sx1, sy1, sx2, sy2 in segments:
        if horizontal:
            along_low, along_high, cross_low, cross_high = sx1 + gcell / 2, sx2 - gcell / 2, sy1, sy2
            window_along, window_cross = (x1, x2), (y1, y2)
        else:
            along_low, along_high, cross_low, cross_high = sy1 + gcell / 2, sy2 - gcell / 2, sx1, sx2
            window_along, window_cross = (y1, y2), (x1, x2)
        if along_high <= along_low:
            continue
        cross = min(cross_high, window_cross[1]) - max(cross_low, window_cross[0])
        along = min(along_high, window_along[1]) - max(along_low, window_along[0])
        if cross > 0 and along > 0:
            total += along * cross / (cross_high - cross_low)
    return total


def window_usage(segments, horizontal, gcell, window):
    """Wire length per window of window x window dbu, for windows on the gcell grid."""
    totals = collections.Counter()
    for sx1, sy1, sx2, sy2 in segments:
        if horizontal:
            along_low, along_high, cross = sx1 + gcell / 2, sx2 - gcell / 2, (sy1 + sy2) / 2
        else:
            along_low, along_high, cross = sy1 + gcell / 2, sy2 - gcell / 2, (sx1 + sx2) / 2
        if along_high <= along_low:
            continue
        cross_index = int(cross // window)
        index = int(along_low // window)
        while index * window < along_high:
            length = min(along_high, (index + 1) * window) - max(along_low, index * window)
            key = (index, cross_index) if horizontal else (cross_index, index)
            totals[key] += length
            index += 1
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("survey_dir", help="folder with route.guide, gcell_grid.txt and routed_cts.def")
    parser.add_argument("pnr_dir", help="layout folder with the macro stage's log")
    parser.add_argument("--def", dest="def_file", help="placed or finished DEF (routed_cts.def of the survey)")
    arguments = parser.parse_args()

    lef = defparse.Lef(defparse.kit_lefs())
    defparse.Def.lef = lef
    design = defparse.Def(arguments.def_file or os.path.join(arguments.survey_dir, "routed_cts.def"))
    units = design.units
    macros = read_macros(os.path.join(arguments.pnr_dir, "2_macros.log"))
    settings = defparse.read_settings(os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                                   "flow", "settings.tcl"))
    row_height = int(round(float(settings["row_height"]) * units))
    pitches = read_pitches(defparse.kit_lefs()[0])
    with open(os.path.join(arguments.survey_dir, "gcell_grid.txt")) as handle:
        gcell = int(handle.readline().split()[3])
    segments = read_guides(os.path.join(arguments.survey_dir, "route.guide"))

    def dbu(box):
        return tuple(int(round(value * units)) for value in box)

    def microns(box):
        return "(%.1f %.1f) (%.1f %.1f)" % tuple(value / units for value in box)

    # Core and strips
    core = (min(row["x"] for row in design.rows), min(row["y"] for row in design.rows),
            max(row["x"] + row["count"] * row["step"] for row in design.rows),
            max(row["y"] for row in design.rows) + row_height)
    middle = (design.die[1] + design.die[3]) / 2
    north = {name: macro for name, macro in macros.items() if macro["box"][1] * units > middle}
    south = {name: macro for name, macro in macros.items() if name not in north}
    band = (core[0], int(round(max(m["box"][3] for m in south.values()) * units)),
            core[2], int(round(min(m["box"][1] for m in north.values()) * units)))
    third = (band[2] - band[0]) // 3
    band_parts = [("band", band),
                  ("band west", (band[0], band[1], band[0] + third, band[3])),
                  ("band middle", (band[0] + third, band[1], band[2] - third, band[3])),
                  ("band east", (band[2] - third, band[1], band[2], band[3]))]

    # Cell density
    def overlap(a, b):
        width = min(a[2], b[2]) - max(a[0], b[0])
        height = min(a[3], b[3]) - max(a[1], b[1])
        return width * height if width > 0 and height > 0 else 0

    cell_boxes = []
    aligner_boxes = []
    for name, component in design.components.items():
        master = lef.macros[component["master"]]
        if master["class"] != "CORE" and not master["class"].startswith("CORE "):
            continue
        if component["master"].startswith(("FILLER", "DECAP")) or component["x"] is None:
            continue
        width, height = (value * units for value in master["size"])
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        cell_boxes.append(box)
        if name.replace("\\", "").startswith(ALIGNERS):
            aligner_boxes.append(box)
    row_boxes = [(row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + row_height)
                 for row in design.rows]

    print("Cell density of the logic band, %s, from %s" % (microns(band), os.path.basename(
        arguments.def_file or "routed_cts.def")))
    print("%-12s %10s %10s %8s" % ("area", "cells um2", "rows um2", "density"))
    for label, box in band_parts:
        cells = sum(overlap(box, cell) for cell in cell_boxes) / units ** 2
        rows = sum(overlap(box, row) for row in row_boxes) / units ** 2
        print("%-12s %10.0f %10.0f %7.1f%%" % (label, cells, rows, 100 * cells / rows))
    print("Cells are every placed core cell but fill and decap, taps and end caps included; the free")
    print("area is the placement rows inside the area.")
    print()

    # Read-bus meeting area
    margin = int(ALIGNER_MARGIN * units)
    meeting = (min(b[0] for b in aligner_boxes) - margin, min(b[1] for b in aligner_boxes) - margin,
               max(b[2] for b in aligner_boxes) + margin, max(b[3] for b in aligner_boxes) + margin)
    # The aligners' cells spread over most of the band, so the box of their middle 80% in each
    # axis is shown beside the full box.
    lefts = sorted(b[0] for b in aligner_boxes)
    bottoms = sorted(b[1] for b in aligner_boxes)
    tenth = len(aligner_boxes) // 10
    meeting_core = (lefts[tenth] - margin, bottoms[tenth] - margin,
                    lefts[-1 - tenth] + margin, bottoms[-1 - tenth] + margin)

    # Pin channels
    # A fakeram's pins lie on its west edge at R0 and MX and on its east edge when mirrored in x.
    def pin_edge(macro):
        x1, _, x2, _ = macro["box"]
        return (x2, 1) if macro["orient"] in ("MY", "R180") else (x1, -1)

    channels = {"north": [], "south": []}
    # Release 2.0 widens one channel to about twice the stock width
    limit = 2 * float(settings["pin_channel"]) + CHANNEL_TOLERANCE
    for side, strip in (("north", north), ("south", south)):
        found = set()
        for name, macro in strip.items():
            edge, step = pin_edge(macro)
            _, y1, _, y2 = macro["box"]
            facing = core[0] / units if step < 0 else core[2] / units
            low, high = y1, y2
            partner = "core edge"
            for other_name, other in strip.items():
                ox1, oy1, ox2, oy2 = other["box"]
                if other_name == name or min(oy2, y2) <= max(oy1, y1):
                    continue
                other_edge = ox2 if step < 0 else ox1
                if (other_edge - edge) * step >= 0 and abs(other_edge - edge) < abs(facing - edge):
                    facing, low, high, partner = other_edge, max(y1, oy1), min(y2, oy2), other_name
            if abs(facing - edge) <= limit:
                x_low, x_high = sorted((edge, facing))
                pair = " ".join(sorted((name, partner)))
                found.add((round(x_low, 3), round(low, 3), round(x_high, 3), round(high, 3), pair))
        channels[side] = sorted(found)

    # Track supply
    tracks = {}
    for layer in LAYERS:
        horizontal = pitches[layer]["direction"] == "HORIZONTAL"
        positions = []
        for pattern in design.tracks:
            if layer in pattern["layers"] and pattern["axis"] == ("Y" if horizontal else "X"):
                positions += [pattern["start"] + index * pattern["step"] for index in range(pattern["count"])]
        tracks[layer] = Tracks(horizontal, positions)
    for net, layer, x1, y1, x2, y2 in design.wiring:
        if layer in tracks and net in design.special:
            reach = int(pitches[layer]["pitch"] * units / 2)
            tracks[layer].block((x1, y1, x2, y2), reach)
    for layer, x1, y1, x2, y2 in design.blockages:
        if layer in tracks:
            tracks[layer].block((x1, y1, x2, y2), 0)
    for macro in macros.values():
        master = lef.macros[design.components[next(name for name in design.components
                                                   if name.replace("\\", "") == macro["instance"])]["master"]]
        width, height = master["size"]
        for layer, x1, y1, x2, y2 in master["shapes"]:
            if layer in tracks and (x2 - x1) * (y2 - y1) > 0.9 * width * height:
                tracks[layer].block(dbu(macro["box"]), 0)
    for layer in LAYERS:
        tracks[layer].finish()

    def usage_row(label, boxes):
        cells = []
        used_total = supply_total = 0.0
        for layer in LAYERS:
            used = sum(used_length(segments[layer], tracks[layer].horizontal, box, gcell) for box in boxes)
            supply = sum(tracks[layer].available(box) for box in boxes)
            used_total += used
            supply_total += supply
            cells.append("%5.1f%%" % (100 * used / supply) if supply else "    - ")
        cells.append("%5.1f%%" % (100 * used_total / supply_total) if supply_total else "    - ")
        return "%-24s %s" % (label, " ".join(cells))

    print("Global-route usage: guide wire length over free track length")
    header = "%-24s %s" % ("area", " ".join("%6s" % layer for layer in LAYERS + ["all"]))
    print(header)
    print("%-24s %s" % ("LEF pitch um", " ".join("%6.3f" % pitches[layer]["pitch"] for layer in LAYERS)))
    print("%-24s %s" % ("track pitch um", " ".join(
        "%6.4f" % ((tracks[layer].positions[-1] - tracks[layer].positions[0])
                   / (len(tracks[layer].positions) - 1) / units) for layer in LAYERS)))
    print(usage_row("die", [design.die]))
    for label, box in band_parts:
        print(usage_row(label, [box]))
    print(usage_row("read-bus meeting area", [meeting]))
    print(usage_row("  its middle 80%", [meeting_core]))
    for side in ("north", "south"):
        boxes = [dbu(channel[:4]) for channel in channels[side]]
        print(usage_row("pin channels %s (%d)" % (side, len(boxes)), boxes))
    # Each channel, and its band end, where its wires turn into the band
    for side in ("north", "south"):
        for x_low, y_low, x_high, y_high, pair in channels[side]:
            label = pair.replace("u_", "").replace(" ", "|")
            if side == "north":
                mouth = (x_low, y_low, x_high, y_low + MOUTH)
            else:
                mouth = (x_low, y_high - MOUTH, x_high, y_high)
            print(usage_row("  " + label, [dbu((x_low, y_low, x_high, y_high))]))
            print(usage_row("    band end %.0f um" % MOUTH, [dbu(mouth)]))
    print("Read-bus meeting area: box of the %d cells of %s, grown by %.1f um: %s," % (
        len(aligner_boxes), " and ".join(name.rstrip(".") for name in ALIGNERS), ALIGNER_MARGIN, microns(meeting)))
    print("and of the 10th to 90th percentile of their corners in x and y: %s." % microns(meeting_core))
    for side in ("north", "south"):
        print("Pin channels %s: %s." % (side, ", ".join(
            "%s %.2f-%.2f" % (channel[4].replace(" ", "|"), channel[0], channel[2]) for channel in channels[side])))
    print("Free tracks are the DEF tracks less the stretches within half a pitch of a supply strap or")
    print("rail, the reserved-track blockages and the macros' full-size obstructions (M2-M4). The")
    print("router's own capacity is a further 25% lower, by the layer adjustment.")
    print()

    # Busiest windows
    window = WINDOW_GCELLS * gcell
    used_by_window = {layer: window_usage(segments[layer], tracks[layer].horizontal, gcell, window)
                      for layer in LAYERS}
    columns = (design.die[2] + window - 1) // window
    rows = (design.die[3] + window - 1) // window
    ranking = []
    for column in range(columns):
        for row in range(rows):
            box = (column * window, row * window, min((column + 1) * window, design.die[2]),
                   min((row + 1) * window, design.die[3]))
            shares = []
            used_total = supply_total = 0.0
            for layer in LAYERS:
                used = used_by_window[layer].get((column, row), 0.0)
                supply = tracks[layer].available(box)
                used_total += used
                supply_total += supply
                shares.append(100 * used / supply if supply else None)
            if supply_total:
                ranking.append((used_total / supply_total, box, shares))
    ranking.sort(key=lambda entry: -entry[0])
    print("Busiest windows of %d x %d gcells (%.2f um), by usage over M2-M7" % (
        WINDOW_GCELLS, WINDOW_GCELLS, window / units))
    print("%-24s %s" % ("window um", " ".join("%6s" % layer for layer in LAYERS + ["all"])))
    for total, box, shares in ranking[:10]:
        print("%-24s %s %5.1f%%" % ("(%.1f %.1f)" % (box[0] / units, box[1] / units), " ".join(
            "%5.1f%%" % share if share is not None else "    - " for share in shares), 100 * total))


if __name__ == "__main__":
    main()
