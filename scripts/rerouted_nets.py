#!/usr/bin/env python3
"""Nets whose routes differ between two DEF files of one layout, as a metal-only ECO leaves them."""

import argparse
import re
import sys


def routes(path):
    """Routing text of each net and special net, with whitespace made uniform."""
    nets = {}
    section = None
    name = None
    parts = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                name = (section, words[1])
                parts = []
            parts.extend(words)
            if words[-1] == ";":
                text = " ".join(parts)
                routed = text.find("+ ROUTED")
                nets[name] = text[routed:] if routed >= 0 else ""
                name = None
    return nets


def layers(text):
    return sorted(set(re.findall(r"\b(M\d|V\d)\b", text)), key=lambda layer: (layer[0], int(layer[1:])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--touched", required=True, help="nets whose pins the ECO changed, one a line")
    arguments = parser.parse_args()

    with open(arguments.touched) as handle:
        touched = {line.strip().replace("\\", "") for line in handle if line.strip()}
    start = routes(arguments.start)
    final = routes(arguments.final)
    if not start or not final:
        sys.exit("rerouted nets: no NETS section read")

    rerouted = []
    for key in sorted(set(start) | set(final)):
        before = start.get(key)
        after = final.get(key)
        if before == after:
            continue
        section, name = key
        plain = name.replace("\\", "")
        kind = "touched" if plain in touched else "other"
        if before is None:
            state = "new"
        elif after is None:
            state = "gone"
        else:
            state = "rerouted"
        rerouted.append((kind, section, plain, state, layers(after or "")))

    other = [row for row in rerouted if row[0] == "other"]
    print("# kind, section, net, change, layers of the new route")
    for row in rerouted:
        print("%s %s %s %s %s" % (row[0], row[1], row[2], row[3], ",".join(row[4]) or "-"))
    print("rerouted nets: %d, touched by the change list %d, others %d, special nets %d" % (
        len(rerouted), len(rerouted) - len(other), len(other),
        sum(1 for row in rerouted if row[1] == "SPECIALNETS")))


if __name__ == "__main__":
    main()
