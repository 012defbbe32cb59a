#!/usr/bin/env python3
"""Fails if any shape of the block, supply wires included, lies on a reserved M7 track."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defparse  # noqa: E402


def reserved_tracks(design, settings):
    period = int(settings["m7_reserve_period"])
    phase = int(settings["m7_reserve_phase"])
    patterns = [track for track in design.tracks if track["axis"] == "X" and "M7" in track["layers"]]
    if len(patterns) != 1:
        raise SystemExit("FAIL: the DEF has %d vertical M7 track patterns, expected one" % len(patterns))
    track = patterns[0]
    return [track["start"] + index * track["step"] for index in range(track["count"]) if index % period == phase]


def component_shapes(design, lef):
    for name, component in design.components.items():
        macro = lef.macros.get(component["master"])
        if macro is None:
            raise SystemExit("FAIL: no LEF for %s (%s)" % (name, component["master"]))
        if component["status"] in (None, "UNPLACED"):
            continue
        width, height = (value * design.units for value in macro["size"])
        for layer, x1, y1, x2, y2 in macro["shapes"]:
            if layer != "M7":
                continue
            box = defparse.transform(tuple(value * design.units for value in (x1, y1, x2, y2)),
                                     component["orient"], width, height)
            yield name, layer, box[0] + component["x"], box[1] + component["y"], \
                box[2] + component["x"], box[3] + component["y"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF, which also gives the M7 tracks")
    parser.add_argument("--abstract", help="LEF abstract of the block, checked against the same tracks")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's)")
    arguments = parser.parse_args()

    settings = defparse.read_settings(arguments.settings)
    lef = defparse.Lef(arguments.lef or defparse.kit_lefs())
    defparse.Def.lef = lef
    design = defparse.Def(arguments.def_file)
    tracks = reserved_tracks(design, settings)
    if not tracks:
        raise SystemExit("FAIL: no reserved M7 track")

    # A track stays usable only if a minimum-width wire on it keeps minimum spacing to every shape.
    layer = lef.layers["M7"]
    keep = (layer["width"] / 2 + layer["width"]) * design.units

    shapes = [(net, layer_name, x1, y1, x2, y2) for net, layer_name, x1, y1, x2, y2 in design.wiring]
    shapes += [("fill", *fill) for fill in design.fills]
    for name in design.pins:
        shapes += [("pin " + name, *shape) for shape in design.pin_shapes(name)]
    shapes += list(component_shapes(design, lef))

    if arguments.abstract:
        # Microns are rounded to the DEF's grid, because an obstruction that ends exactly at the
        # clearance of a reserved track would otherwise fail or pass by floating-point error.
        abstract = defparse.Lef([arguments.abstract])
        for macro_name, macro in abstract.macros.items():
            for layer_name, x1, y1, x2, y2 in macro["shapes"]:
                shapes.append(("abstract " + macro_name, layer_name,
                               *(round(value * design.units) for value in (x1, y1, x2, y2))))

    m7 = sorted((shape for shape in shapes if shape[1] == "M7"), key=lambda shape: shape[2])
    faults = []
    for shape in m7:
        owner, _, x1, y1, x2, y2 = shape
        for track in tracks:
            if x1 < track + keep and x2 > track - keep:
                faults.append((owner, track, x1, y1, x2, y2))

    print("m7: %d reserved tracks, %d M7 shapes checked" % (len(tracks), len(m7)))
    for owner, track, x1, y1, x2, y2 in faults[:20]:
        print("m7: %s on the track at x %.3f: (%.3f %.3f) (%.3f %.3f)" % (
            owner, track / design.units, x1 / design.units, y1 / design.units, x2 / design.units, y2 / design.units))
    if faults:
        print("FAIL: %d shapes on reserved M7 tracks" % len(faults))
        return 1
    if not m7:
        print("m7: note that the layout has no M7 shape yet")
    print("PASS: reserved M7 tracks are free")
    return 0


if __name__ == "__main__":
    sys.exit(main())
