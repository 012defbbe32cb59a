#!/usr/bin/env python3
"""Static IR drop of each rail at 1.25 times peak power, from the sign-off run's voltages, and its map."""

import argparse
import csv
import glob
import math
import os
import re
import statistics
import struct
import sys
import zlib

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(text):
    print("FAIL: IR map: " + text)
    sys.exit(1)


def read_supply(script):
    """The supply that the sign-off run gave the solver, from the script it saved beside the voltages."""
    if not os.path.isfile(script):
        fail("no %s, which gives the supply of the run" % script)
    with open(script) as handle:
        match = re.search(r'^set ::so::volts "?([0-9.eE+-]+)"?\s*$', handle.read(), re.M)
    if not match:
        fail("%s does not give the supply" % script)
    return float(match.group(1))


def read_voltages(path):
    nodes = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = [name.strip() for name in next(rows, [])]
        if header != COLUMNS:
            fail("%s has the columns %s, expected %s" % (path, ",".join(header), ",".join(COLUMNS)))
        for number, row in enumerate(rows, 2):
            if not row:
                continue
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail("%s line %d is not understood: %s" % (path, number, ",".join(row)))
            if not all(math.isfinite(value) for value in (x, y, volts)):
                fail("%s line %d holds a value that is not a number" % (path, number))
            nodes.append((row[0].replace("\\", ""), x, y, volts))
    if not nodes:
        fail("%s holds no voltage" % path)
    return nodes


# Map drawing

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00110 01000 10000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11100 10010 10001 10001 10001 10010 11100", "S": "01111 10000 10000 01110 00001 00001 11110",
    "G": "01110 10001 10000 10111 10001 10001 01111", "N": "10001 11001 10101 10011 10001 10001 10001",
}
STOPS = [(0.0, (48, 18, 160)), (0.25, (20, 110, 230)), (0.5, (30, 190, 90)), (0.75, (250, 210, 30)),
         (1.0, (220, 40, 30))]
OVER = (255, 0, 255)
EMPTY = (70, 70, 70)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)


def colour(fraction):
    if fraction > 1.0:
        return OVER
    fraction = max(0.0, fraction)
    for (start, low), (end, high) in zip(STOPS, STOPS[1:]):
        if fraction <= end:
            part = (fraction - start) / (end - start)
            return tuple(round(a + (b - a) * part) for a, b in zip(low, high))
    return STOPS[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [[BACKGROUND] * width for _ in range(height)]

    def box(self, x, y, width, height, rgb):
        for row in range(max(0, y), min(self.height, y + height)):
            for column in range(max(0, x), min(self.width, x + width)):
                self.pixels[row][column] = rgb

    def text(self, x, y, words, scale=2):
        for character in words:
            glyph = GLYPHS.get(character)
            if glyph:
                for row, bits in enumerate(glyph.split()):
                    for column, bit in enumerate(bits):
                        if bit == "1":
                            self.box(x + column * scale, y + row * scale, scale, scale, INK)
            x += 6 * scale

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


def worst_by_bin(nodes, bin_um):
    worst = {}
    for _, x, y, drop_mv in nodes:
        key = (int(x // bin_um), int(y // bin_um))
        worst[key] = max(worst.get(key, 0.0), drop_mv)
    return worst


def write_data(folder, rails, bin_um):
    """One CSV per rail: the lower-left corner of each bin that holds a cell supply pin, in um, and the
    largest scaled drop of a pin in it, in mV."""
    os.makedirs(folder, exist_ok=True)
    paths = []
    for rail in rails:
        path = os.path.join(folder, rail["net"] + ".csv")
        with open(path, "w", newline="") as handle:
            table = csv.writer(handle)
            table.writerow(["x_um", "y_um", "drop_mv"])
            for (column, row), drop_mv in sorted(rail["bins"].items(), key=lambda item: (item[0][1], item[0][0])):
                table.writerow(["%.1f" % (column * bin_um), "%.1f" % (row * bin_um), "%.2f" % drop_mv])
        paths.append(path)
    return paths


def draw(path, rails, bin_um, limit_mv, pixels_per_bin=4):
    """One panel per rail with the worst scaled drop in each bin, from blue at zero to red at the limit.
    Bins over the limit are magenta, and bins without a cell pin grey. North is up."""
    right = max(x for rail in rails for _, x, _, _ in rail["nodes"])
    top = max(y for rail in rails for _, _, y, _ in rail["nodes"])
    columns = int(right // bin_um) + 1
    rows = int(top // bin_um) + 1
    panel_width = columns * pixels_per_bin
    panel_height = rows * pixels_per_bin
    margin = 16
    title = 30
    bar = 40
    canvas = Canvas(len(rails) * (panel_width + margin) + margin, title + panel_height + bar + margin)

    for index, rail in enumerate(rails):
        left = margin + index * (panel_width + margin)
        worst = rail["bins"]
        canvas.text(left, 8, "%s %.1f mV" % (rail["net"], rail["worst_mv"]))
        for column in range(columns):
            for row in range(rows):
                drop_mv = worst.get((column, row))
                rgb = EMPTY if drop_mv is None else colour(drop_mv / limit_mv)
                canvas.box(left + column * pixels_per_bin, title + (rows - 1 - row) * pixels_per_bin,
                           pixels_per_bin, pixels_per_bin, rgb)

        # Scale from zero to the limit
        scale_top = title + panel_height + 6
        for column in range(panel_width):
            canvas.box(left + column, scale_top, 1, 10, colour(column / max(1, panel_width - 1)))
        canvas.text(left, scale_top + 14, "0")
        label = "%.1f mV" % limit_mv
        canvas.text(left + panel_width - 12 * len(label), scale_top + 14, label)
    canvas.save(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", nargs="?", default="build/signoff/kalemie_sce",
                        help="folder of a whole sign-off run, whose ir/ holds NET.voltage.csv for each rail")
    parser.add_argument("--scale", type=float, default=1.25, help="power, and so drop, over the run's workload")
    parser.add_argument("--limit", type=float, default=3.0, help="largest drop in percent of the supply")
    parser.add_argument("--bin", type=float, default=2.0, help="map bin in um")
    parser.add_argument("--png", default="build/checks/ir/ir_map.png")
    parser.add_argument("--data", help="folder for a CSV of the binned drop of each rail")
    parser.add_argument("--no-limit", action="store_true", help="write the map without judging it")
    arguments = parser.parse_args()

    folder = os.path.join(arguments.run, "ir")
    files = sorted(glob.glob(os.path.join(folder, "*.voltage.csv")))
    if not files:
        fail("no IR report in %s (the sign-off ir check writes it)" % folder)

    rails = []
    supplies = set()
    for path in files:
        net = os.path.basename(path)[: -len(".voltage.csv")]
        supply = read_supply(os.path.join(folder, net + ".tcl"))
        supplies.add(supply)
        nodes = read_voltages(path)

        # A ground rail sits near 0 V and a power rail near the supply
        middle = statistics.median(volts for _, _, _, volts in nodes)
        nominal = supply if middle > supply / 2 else 0.0
        if abs(middle - nominal) > 0.25 * supply:
            fail("%s sits at %.3f V, near neither 0 V nor the %.3f V supply" % (net, middle, supply))
        scaled = [(name, x, y, 1000.0 * arguments.scale * abs(volts - nominal)) for name, x, y, volts in nodes]
        worst = max(scaled, key=lambda node: node[3])
        rails.append({"net": net, "ground": nominal == 0.0, "supply": supply, "nodes": scaled,
                      "bins": worst_by_bin(scaled, arguments.bin), "worst_mv": worst[3], "worst_at": worst})

    if len(supplies) != 1:
        fail("the rails were solved at different supplies: %s V"
             % ", ".join("%g" % value for value in sorted(supplies)))
    if all(rail["ground"] for rail in rails) or not any(rail["ground"] for rail in rails):
        fail("the run has no %s rail" % ("power" if rails[0]["ground"] else "ground"))

    supply = supplies.pop()
    limit_mv = 10.0 * arguments.limit * supply
    os.makedirs(os.path.dirname(os.path.abspath(arguments.png)), exist_ok=True)
    draw(arguments.png, rails, arguments.bin, limit_mv)
    outputs = [arguments.png]
    if arguments.data:
        outputs += write_data(arguments.data, rails, arguments.bin)

    words = []
    for rail in rails:
        name, x, y, drop_mv = rail["worst_at"]
        words.append("%s %.1f mV (%.2f%%) at %s (%.1f, %.1f)"
                     % (rail["net"], drop_mv, drop_mv / supply / 10.0, name, x, y))
    summary = "worst drop at %g times the run's power: %s; limit %g%% of %g V is %.1f mV; map %s" % (
        arguments.scale, ", ".join(words), arguments.limit, supply, limit_mv, " ".join(outputs))
    if arguments.no_limit:
        print("IR map: " + summary)
        return
    if any(rail["worst_mv"] > limit_mv for rail in rails):
        fail(summary)
    print("PASS: IR map: " + summary)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail("stopped on %s: %s" % (type(error).__name__, error))
