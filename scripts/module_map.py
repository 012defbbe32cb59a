"""Where the cells of given modules lie in a placed DEF, and the densest windows of the band."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defparse  # noqa: E402

SKIPPED = ("FILLER", "DECAP", "TAPCELL")


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--module", action="append", default=[], help="instance name prefix, such as u_packet_table.")
    parser.add_argument("--window", type=float, default=10.8, help="side of the density windows in um")
    arguments = parser.parse_args()

    lef = defparse.Lef(defparse.kit_lefs())
    layout = defparse.Def(arguments.def_file, want_wiring=False)
    units = layout.units

    # placed core cells with their area and centre
    cells = []
    for name, component in layout.components.items():
        macro = lef.macros.get(component["master"])
        if macro is None or component["x"] is None or macro["class"] == "BLOCK":
            continue
        width, height = macro["size"]
        centre_x = component["x"] / units + width / 2
        centre_y = component["y"] / units + height / 2
        cells.append((name.replace("\\", ""), component["master"], width * height, centre_x, centre_y))

    for prefix in arguments.module:
        chosen = [cell for cell in cells if cell[0].startswith(prefix)]
        if not chosen:
            print(f"{prefix}: no cells")
            continue
        xs = [cell[3] for cell in chosen]
        ys = [cell[4] for cell in chosen]
        area = sum(cell[2] for cell in chosen)
        print(f"{prefix}: {len(chosen)} cells, {area:.1f} um2, centre ({sum(xs) / len(xs):.1f} {sum(ys) / len(ys):.1f}), "
              f"10-90% box ({percentile(xs, 0.1):.1f} {percentile(ys, 0.1):.1f}) "
              f"({percentile(xs, 0.9):.1f} {percentile(ys, 0.9):.1f}), "
              f"all ({min(xs):.1f} {min(ys):.1f}) ({max(xs):.1f} {max(ys):.1f})")

    # row capacity and cell area per window
    side = arguments.window
    die_x1, die_y1, die_x2, die_y2 = (value / units for value in layout.die)
    columns = int((die_x2 - die_x1) / side) + 1
    rows = int((die_y2 - die_y1) / side) + 1
    capacity = [[0.0] * columns for _ in range(rows)]
    used = [[0.0] * columns for _ in range(rows)]
    for row in layout.rows:
        site = row["step"] / units
        y = row["y"] / units
        left = row["x"] / units
        right = left + row["count"] * site
        row_index = int((y - die_y1) / side)
        column = int((left - die_x1) / side)
        while column < columns and die_x1 + column * side < right:
            low = max(left, die_x1 + column * side)
            high = min(right, die_x1 + (column + 1) * side)
            if high > low:
                capacity[row_index][column] += (high - low) * 0.27
            column += 1
    for name, master, area, x, y in cells:
        if any(tag in master for tag in SKIPPED):
            continue
        used[int((y - die_y1) / side)][int((x - die_x1) / side)] += area

    windows = []
    for row_index in range(rows):
        for column in range(columns):
            if capacity[row_index][column] > 0.5 * side * side:
                windows.append((used[row_index][column] / capacity[row_index][column], column, row_index))
    windows.sort(reverse=True)
    print(f"densest {side:.1f} um windows (cell area over row area, fill, decap and taps left out)")
    for density, column, row_index in windows[:8]:
        print(f"  ({die_x1 + column * side:.1f} {die_y1 + row_index * side:.1f}) {100 * density:.1f}%")


if __name__ == "__main__":
    main()
