#!/usr/bin/env python3
"""Peak power of a layout from a sign-off power run's instance table and the macro figures."""

import argparse
import collections
import os
import re
import sys
import tomllib

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) ")


def configuration(path):
    """The configuration with its included files, as the sign-off command adds them up."""
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    merged = {"macro_mw": {}, "goals": []}
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        part = configuration(include)
        merged["macro_mw"].update(part["macro_mw"])
        merged["goals"] += part["goals"]
    merged["macro_mw"].update(data.get("power", {}).get("macro_mw", {}))
    merged["goals"] += data.get("goal", [])
    return merged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration of the build")
    parser.add_argument("run", help="folder of a sign-off run whose power check wrote power/instances.tsv")
    parser.add_argument("def_file", help="final DEF of the build")
    arguments = parser.parse_args()

    settings = configuration(arguments.config)
    bars = [goal["max"] for goal in settings["goals"] if goal.get("figure") == "power_mw" and "max" in goal]
    if len(bars) != 1:
        sys.exit("FAIL: peak power: %d power_mw goals in %s, expected one" % (len(bars), arguments.config))

    # Macros of the layout by master
    masters = collections.Counter()
    in_components = False
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if match and match.group(2).startswith(("fakeram", "fakeregfile")):
                    masters[match.group(2)] += 1
    if not masters:
        sys.exit("FAIL: peak power: no macro in %s" % arguments.def_file)
    missing = sorted(master for master in masters if master not in settings["macro_mw"])
    if missing:
        sys.exit("FAIL: peak power: no macro figure for %s" % " ".join(missing))

    # Cells, and the wires that the macros drive, from the power check's table
    table = os.path.join(arguments.run, "power", "instances.tsv")
    if not os.path.isfile(table):
        sys.exit("FAIL: peak power: no %s" % table)
    cells_w = 0.0
    rows = 0
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit("FAIL: peak power: unexpected header in %s" % table)
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit("FAIL: peak power: line %d of %s has %d fields" % (number, table, len(fields)))
            try:
                cells_w += float(fields[-1])
            except ValueError:
                sys.exit("FAIL: peak power: line %d of %s: %r is no power" % (number, table, fields[-1]))
            rows += 1
    if rows == 0:
        sys.exit("FAIL: peak power: %s is empty" % table)

    macros_mw = sum(count * settings["macro_mw"][master] for master, count in masters.items())
    total_mw = 1000.0 * cells_w + macros_mw
    parts = ", ".join("%d x %s at %g mW" % (count, master, settings["macro_mw"][master])
                      for master, count in sorted(masters.items()))
    print("peak power: cells and macro wires %.3f mW (%d instances), macros %.3f mW (%s)"
          % (1000.0 * cells_w, rows, macros_mw, parts))
    verdict = "PASS" if total_mw <= bars[0] else "FAIL"
    print("%s: peak power %.3f mW, goal at most %g mW" % (verdict, total_mw, bars[0]))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
