#!/usr/bin/env python3
"""Copy of a macro's Liberty view with its internal and leakage power set to zero."""

import argparse
import re
import sys

NUMBER = re.compile(r"-?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?")


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces after offset %d" % start)


def zero_values(group):
    return re.sub(r'values\s*\(([^)]*)\)',
                  lambda match: "values (" + NUMBER.sub("0", match.group(1)) + ")", group)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()

    pieces = []
    position = 0
    tables = 0
    for match in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        end = group_end(text, match.end() - 1)
        pieces.append(text[position:match.start()])
        group = text[match.start():end]
        tables += len(re.findall(r"\bvalues\s*\(", group))
        pieces.append(zero_values(group))
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)

    text, leakages = re.subn(r"(\bcell_leakage_power\s*:\s*)[^;]+;", r"\g<1>0;", text)

    # A view without both kinds of power is not the one we expect, so stop rather than copy it unchanged
    if tables == 0 or leakages != 1:
        sys.exit("%s: found %d internal power tables and %d cell leakage values, expected some and one"
                 % (arguments.source, tables, leakages))

    with open(arguments.target, "w") as handle:
        handle.write(text)
    print("%s: %d internal power tables and the leakage set to zero" % (arguments.target, tables))


if __name__ == "__main__":
    main()
