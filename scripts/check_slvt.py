#!/usr/bin/env python3
"""Fails if more than 32% of the logic cells of a netlist or DEF are SLVT."""

import argparse
import collections
import os
import re
import sys

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
MACROS = ("fakeram7_", "fakeregfile_")
# Fill, tap and decap cells carry no logic and are left out, so that fill added late cannot lower the share.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+([A-Za-z_]\w*)\s")
VERILOG_INSTANCE = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)
VERILOG_WORDS = ("module", "input", "output", "inout", "wire", "assign", "endmodule")


def fail(text):
    print("FAIL: SLVT share: " + text)
    sys.exit(1)


def def_masters(path):
    masters = []
    declared = None
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.strip().startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            match = DEF_COMPONENT.match(statement)
            if not match:
                fail("%s: component not understood: %s" % (path, " ".join(statement.split())))
            masters.append(match.group(2))
            statement = ""
    if declared is None:
        fail("%s has no COMPONENTS section" % path)
    if len(masters) != declared:
        fail("%s declares %d components and lists %d" % (path, declared, len(masters)))
    return masters


def verilog_masters(path):
    with open(path) as handle:
        text = handle.read()
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        fail("%s must hold exactly one flat module" % path)
    return [master for master in VERILOG_INSTANCE.findall(text) if master not in VERILOG_WORDS]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.design):
        fail("no file " + arguments.design)
    if arguments.design.endswith(".def"):
        masters = def_masters(arguments.design)
    elif arguments.design.endswith(".v"):
        masters = verilog_masters(arguments.design)
    else:
        fail("%s is neither .v nor .def" % arguments.design)

    counts = collections.Counter()
    for master in masters:
        cell = KIT_CELL.match(master)
        if master.startswith(MACROS):
            counts["macro"] += 1
        elif not cell:
            fail("%s is neither an ASAP7 cell nor a known macro" % master)
        elif master.startswith(PHYSICAL):
            counts["physical"] += 1
        else:
            counts[cell.group(1)] += 1
    cells = counts["R"] + counts["L"] + counts["SL"]
    if cells == 0:
        fail("no standard cell in " + arguments.design)

    share = 100.0 * counts["SL"] / cells
    summary = "%d of %d logic cells are SLVT (%.1f%%, limit %g%%), LVT %d, RVT %d" % (
        counts["SL"], cells, share, arguments.limit, counts["L"], counts["R"])
    summary += "; %d fill, tap and decap cells and %d macros not counted" % (counts["physical"], counts["macro"])
    if share > arguments.limit:
        fail(summary)
    print("PASS: SLVT share: " + summary)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail("stopped on %s: %s" % (type(error).__name__, error))
