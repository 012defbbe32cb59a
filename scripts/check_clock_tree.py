#!/usr/bin/env python3
"""Holds each clock's skew and every clock tree pin's slew to their limits, at each corner and mode."""

import argparse
import os
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
SPREAD = re.compile(r"^(registers|macros) (\d+) (?:(%s) (%s) (%s)|- - -)$" % (NUMBER, NUMBER, NUMBER))
FIGURE = re.compile(r"^skew (%s)$" % NUMBER)
COUNT = re.compile(r"^(tree_pins|data_pins|unknown_pins) (\d+)$")
WORST = re.compile(r"^worst_slew (%s) (\S+)$" % NUMBER)
OVER = re.compile(r"^over (%s) (\S+)$" % NUMBER)
UNKNOWN = re.compile(r"^unknown (\S+) (\S+)$")


def fail(text):
    print("FAIL: clock tree: " + text)
    sys.exit(1)


def read_report(path):
    """One session's figures: corner, mode, slew limit and, per clock, its spreads, skew and slews."""
    if not os.path.isfile(path):
        fail("no report %s" % path)
    report = {"clocks": {}, "unknown": []}
    clock = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            where = "%s line %d" % (path, number)
            words = line.split()
            if words[0] in ("corner", "mode") and len(words) == 2 and clock is None:
                report[words[0]] = words[1]
            elif words[0] == "slew_limit" and len(words) == 2 and clock is None:
                report["slew_limit"] = float(words[1])
            elif words[0] == "clock" and len(words) == 2 and clock is None:
                clock = {"name": words[1], "over": []}
            elif UNKNOWN.match(line):
                report["unknown"].append(line)
            elif clock is None:
                fail("%s is outside a clock: %s" % (where, line))
            elif SPREAD.match(line):
                match = SPREAD.match(line)
                spread = None
                if match.group(3) is not None:
                    spread = tuple(float(match.group(index)) for index in (3, 4, 5))
                clock[match.group(1)] = (int(match.group(2)), spread)
            elif FIGURE.match(line):
                clock[words[0]] = float(words[1])
            elif COUNT.match(line):
                clock[words[0]] = int(words[1])
            elif WORST.match(line):
                clock["worst_slew"] = (float(words[1]), words[2])
            elif OVER.match(line):
                clock["over"].append((float(words[1]), words[2]))
            elif words == ["end", clock["name"]]:
                missing = [key for key in ("registers", "macros", "skew", "tree_pins", "unknown_pins", "worst_slew")
                           if key not in clock]
                if missing:
                    fail("%s: clock %s has no %s" % (path, clock["name"], ", ".join(missing)))
                report["clocks"][clock["name"]] = clock
                clock = None
            else:
                fail("%s is not understood: %s" % (where, line))
    if clock is not None:
        fail("%s ends inside clock %s" % (path, clock["name"]))
    for key in ("corner", "mode", "slew_limit"):
        if key not in report:
            fail("%s gives no %s" % (path, key))
    if not report["clocks"]:
        fail("%s reports no clock" % path)
    return report


def spread_text(count, spread):
    if spread is None:
        return "%5d        -        -        -" % count
    return "%5d %8.1f %8.1f %8.1f" % ((count,) + spread)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="reports of the clock tree sessions, one per corner and mode")
    parser.add_argument("--skew-limit", type=float, required=True, help="largest skew of a clock in ps")
    arguments = parser.parse_args()

    reports = [read_report(path) for path in arguments.reports]
    misses = []
    clock_names = sorted(reports[0]["clocks"])

    print("corner mode   clock    regs      min      max     mean  macros     min      max     mean   skew  slew (limit)")
    for report in reports:
        tag = "%s %s" % (report["corner"], report["mode"])
        if sorted(report["clocks"]) != clock_names:
            misses.append("%s has the clocks %s, expected %s" % (tag, " ".join(sorted(report["clocks"])),
                                                                   " ".join(clock_names)))
        for line in report["unknown"]:
            misses.append("%s: no arrival or slew at %s" % (tag, line.split()[2]))
        for name in sorted(report["clocks"]):
            clock = report["clocks"][name]
            registers, register_spread = clock["registers"]
            macros, macro_spread = clock["macros"]
            worst, worst_pin = clock["worst_slew"]
            print("%-6s %-6s %-7s %s  %s %6.1f %5.1f (%g)" % (
                report["corner"], report["mode"], name, spread_text(registers, register_spread),
                spread_text(macros, macro_spread), clock["skew"], worst, report["slew_limit"]))
            if registers == 0 or register_spread is None:
                misses.append("%s %s reaches no register" % (tag, name))
            if clock["unknown_pins"]:
                misses.append("%s %s has %d pins without arrival or slew" % (tag, name, clock["unknown_pins"]))
            if clock["skew"] > arguments.skew_limit:
                misses.append("%s %s skew %.1f ps, limit %g ps" % (tag, name, clock["skew"], arguments.skew_limit))
            if worst > report["slew_limit"] and not clock["over"]:
                misses.append("%s %s worst slew %.1f ps at %s is over %g ps but lists no pin" % (
                    tag, name, worst, worst_pin, report["slew_limit"]))
            if clock["over"]:
                over = sorted(clock["over"], reverse=True)
                shown = ", ".join("%s %.1f ps" % (pin, slew) for slew, pin in over[:3])
                misses.append("%s %s: %d clock tree pins over the slew limit of %g ps (%s)" % (
                    tag, name, len(over), report["slew_limit"], shown))

    if misses:
        for miss in misses:
            print("FAIL: clock tree: " + miss)
        sys.exit(1)
    worst_skew = max(clock["skew"] for report in reports for clock in report["clocks"].values())
    worst_slew = max(clock["worst_slew"][0] for report in reports for clock in report["clocks"].values())
    print("PASS: clock tree: %d corners and modes, skew at most %.1f ps (limit %g), slew at most %.1f ps (limit %g)" % (
        len(reports), worst_skew, arguments.skew_limit, worst_slew, min(report["slew_limit"] for report in reports)))


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail("stopped on %s: %s" % (type(error).__name__, error))
