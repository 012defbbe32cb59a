#!/usr/bin/env python3
"""Port slacks of the timing models against the flat block, model by model."""

import argparse
import math
import os
import re
import sys

INFINITE = math.inf


def fail(text):
    print("FAIL: timing models: " + text)
    sys.exit(1)


def read_table(path):
    if not os.path.isfile(path):
        fail("no table " + path)
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail("%s line %d is not understood" % (path, number))
            name, direction, setup, hold = fields
            try:
                table[name] = (direction, read_slack(setup), read_slack(hold))
            except ValueError:
                fail("%s line %d has no slack" % (path, number))
    if not table:
        fail(path + " lists no port")
    return table


def read_slack(text):
    return INFINITE if text.upper() in ("INF", "1E+30", "1E30") else float(text)


def clock_ports(path):
    with open(path) as handle:
        return set(re.findall(r"^create_clock .*\[get_ports \{?([^}\]]+)\}?\]", handle.read(), re.M))


def show(slack):
    return "-" if slack == INFINITE else "%.1f" % slack


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(block, other, tolerance):
    """Ports where other differs from block: (port, check, block slack, other slack, kind)."""
    found = []
    for port, (direction, *slacks) in sorted(block.items()):
        if port not in other:
            fail("the model has no pin " + port)
        for check, block_slack, other_slack in zip(("setup", "hold"), slacks, other[port][1:]):
            if block_slack == other_slack:
                continue
            if block_slack == INFINITE:
                kind = "timed, block false"
            elif other_slack == INFINITE:
                kind = "untimed"
            elif other_slack > block_slack + tolerance:
                kind = "optimistic"
            elif other_slack < block_slack - tolerance:
                kind = "pessimistic"
            else:
                continue
            found.append((port, check, block_slack, other_slack, kind))
    return found


def summary(differences):
    """One line for each bus, check and kind, with the range of the differences."""
    groups = {}
    for port, check, block_slack, other_slack, kind in differences:
        key = (bus_of(port), check, kind)
        groups.setdefault(key, []).append((port, block_slack, other_slack))
    lines = []
    for (bus, check, kind), members in sorted(groups.items()):
        ports = members[0][0] if len(members) == 1 else "%s (%d pins)" % (bus, len(members))
        if kind in ("untimed", "timed, block false"):
            figures = "block %s, model %s" % (
                "/".join(sorted({show(block_slack) for _, block_slack, _ in members})),
                "/".join(sorted({show(other_slack) for _, _, other_slack in members})))
        else:
            gaps = [other_slack - block_slack for _, block_slack, other_slack in members]
            figures = "model %+.1f to %+.1f ps" % (min(gaps), max(gaps))
        lines.append("  %-28s %-5s %-19s %s" % (ports, check, kind, figures))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with block_M.tsv, model_M.tsv, top_M.tsv and wrapper_M.sdc")
    parser.add_argument("models", nargs="+", help="model names: the corner in func, shift_ and the corner in shift")
    parser.add_argument("--top-sdc", required=True, help="constraints that the top adds")
    parser.add_argument("--doc", required=True, help="integration notes that must quote them")
    parser.add_argument("--tolerance", type=float, default=2.0,
                        help="ps that the model may read better, for the interpolation in its tables")
    arguments = parser.parse_args()

    # The notes must give the top's constraints exactly
    for path in (arguments.top_sdc, arguments.doc):
        if not os.path.isfile(path):
            fail("no file " + path)
    with open(arguments.doc) as handle:
        doc_lines = {line.strip() for line in handle}
    with open(arguments.top_sdc) as handle:
        missing = [line.strip() for line in handle if line.strip() and line.strip() not in doc_lines]
    if missing:
        fail("%s does not quote the line '%s' of %s" % (arguments.doc, missing[0], arguments.top_sdc))

    failures = 0
    for model in arguments.models:
        tables = {}
        for role in ("block", "model", "top"):
            tables[role] = read_table(os.path.join(arguments.folder, "%s_%s.tsv" % (role, model)))
        clocks = clock_ports(os.path.join(arguments.folder, "wrapper_%s.sdc" % model))
        if not clocks:
            fail("no clock in the wrapper constraints of " + model)
        block = {port: entry for port, entry in tables["block"].items() if port not in clocks}

        alone = compare(block, tables["model"], arguments.tolerance)
        added = compare(block, tables["top"], arguments.tolerance)
        wrong = [entry for entry in added if entry[4] != "pessimistic"]
        agree = len(block) - len({port for port, *_ in added})
        print("%s: %d ports, clocks %s left out" % (model, len(block), ", ".join(sorted(clocks))))
        print(" model alone against the block:")
        print("\n".join(summary(alone)) or "  no difference")
        print(" model with the top's constraints against the block (%d ports within %.1f ps):"
              % (agree, arguments.tolerance))
        print("\n".join(summary(added)) or "  no difference")
        failures += len(wrong)

    if failures:
        fail("%d port checks differ from the block with the top's constraints applied" % failures)
    print("PASS: timing models: with the top's constraints no port reads better than the block by more than "
          "%.1f ps, at %s" % (arguments.tolerance, ", ".join(arguments.models)))


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail("stopped on %s: %s" % (type(error).__name__, error))
