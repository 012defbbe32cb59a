#!/usr/bin/env python3
"""Deliberate test bug: moves the first VDD strap on M7 onto the reserved track next to it."""

import re
import sys

RESERVE_PERIOD = 3


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: m7_strap_on_reserved_track.py DEF")
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.readlines()

    track_start = track_step = None
    for line in lines:
        match = re.match(r"\s*TRACKS X (\d+) DO \d+ STEP (\d+) LAYER M7 ;", line)
        if match:
            track_start, track_step = int(match.group(1)), int(match.group(2))
    if track_start is None:
        raise SystemExit("no vertical M7 tracks in %s" % path)

    # First vertical M7 stripe of VDD
    in_specialnets = in_vdd = False
    for index, line in enumerate(lines):
        if line.startswith("SPECIALNETS"):
            in_specialnets = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif in_specialnets and re.match(r"\s*- (\S+)", line):
            in_vdd = re.match(r"\s*- (\S+)", line).group(1) == "VDD"
        if not in_vdd:
            continue
        match = re.search(r"M7 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if not match or match.group(2) != match.group(4):
            continue
        x = int(match.group(2))
        track = (x - track_start) // track_step
        moved = x - (track % RESERVE_PERIOD) * track_step
        if moved == x:
            raise SystemExit("the first VDD strap on M7 already lies on a reserved track")
        lines[index] = line.replace("( %d %s )" % (x, match.group(3)), "( %d %s )" % (moved, match.group(3))) \
                           .replace("( %d %s )" % (x, match.group(5)), "( %d %s )" % (moved, match.group(5)))
        with open(path, "w") as handle:
            handle.writelines(lines)
        print("moved the VDD strap at x %d to the reserved track at x %d" % (x, moved))
        return 0
    raise SystemExit("no vertical VDD strap on M7 in %s" % path)


if __name__ == "__main__":
    sys.exit(main())
