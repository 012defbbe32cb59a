#!/usr/bin/env python3
"""Reads the GDS view back record by record and holds it to the LEF abstract."""

import argparse
import re
import struct
import sys

TOP = "kalemie_sce"
# The platform ships LEF views only for the fake SRAMs, so the merge leaves them without layout.
EMPTY_ALLOWED = re.compile(r"fake(ram|regfile).*")

# Record types
HEADER, STRNAME, ENDSTR, SNAME, STRING, ENDLIB = 0x00, 0x06, 0x07, 0x12, 0x19, 0x04
ELEMENTS = {0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x2D}


def fail(text):
    print("FAIL: gds: " + text)
    sys.exit(1)


def read_structures(path):
    """Name of each structure: its element count, the structures it places and its text labels."""
    with open(path, "rb") as handle:
        data = handle.read()
    if len(data) < 4 or data[2] != HEADER:
        fail(path + " is no GDS file")
    structures = {}
    current = None
    position = 0
    ended = False
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            fail("broken record at byte %d" % position)
        body = data[position + 4:position + length]
        position += length
        if record == STRNAME:
            current = body.rstrip(b"\0").decode()
            structures[current] = {"elements": 0, "places": set(), "labels": set()}
        elif record == ENDSTR:
            current = None
        elif record == ENDLIB:
            ended = True
            break
        elif current is None:
            continue
        elif record in ELEMENTS:
            structures[current]["elements"] += 1
        elif record == SNAME:
            structures[current]["places"].add(body.rstrip(b"\0").decode())
        elif record == STRING:
            structures[current]["labels"].add(body.rstrip(b"\0").decode())
    if not ended:
        fail(path + " ends before its ENDLIB record")
    return structures


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    pins = re.findall(r"^\s*PIN\s+(\S+)", text, re.M)
    if not re.search(r"^\s*MACRO\s+%s\s*$" % TOP, text, re.M) or not pins:
        fail("%s has no macro %s with pins" % (path, TOP))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("abstract", help="LEF abstract whose pins the GDS must label")
    arguments = parser.parse_args()

    try:
        structures = read_structures(arguments.gds)
        pins = read_abstract(arguments.abstract)
    except OSError as error:
        fail(str(error))

    placed = set().union(*(entry["places"] for entry in structures.values()))
    tops = sorted(set(structures) - placed)
    if tops != [TOP]:
        fail("top cells %s, expected %s alone" % (", ".join(tops) or "none", TOP))
    missing = sorted(name for name in placed if name not in structures and not EMPTY_ALLOWED.match(name))
    if missing:
        fail("%d placed cells have no structure, first %s" % (len(missing), missing[0]))
    empty = sorted(name for name, entry in structures.items() if not entry["elements"] and not EMPTY_ALLOWED.match(name))
    if empty:
        fail("%d cells are empty, first %s" % (len(empty), empty[0]))
    unlabelled = sorted(set(pins) - structures[TOP]["labels"])
    if unlabelled:
        fail("%d pins of the abstract have no label, first %s" % (len(unlabelled), unlabelled[0]))

    sram = sorted(name for name in placed if EMPTY_ALLOWED.match(name))
    print("gds: %s with %d cells, %d elements in the top, every one of the %d abstract pins labelled; "
          "no layout for %s" % (TOP, len(structures), structures[TOP]["elements"], len(pins), ", ".join(sram)))
    print("PASS: gds")


if __name__ == "__main__":
    main()
