#!/usr/bin/env python3
"""Chain table and cell models for the scan shift simulation of a placed netlist."""

import argparse
import os
import re
import sys

HEADER = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+) lockups (\d+) inverted ([01])$")
MEMBER = re.compile(r"(\d+) (\d+) (\S+) (\S+) (flop|latch)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


def fail(text):
    print("FAIL: scan shift: " + text)
    sys.exit(1)


def read_chains(path, expected_count):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            header = HEADER.match(line)
            if header:
                index, scan_in, scan_out, flops, lockups, inverted = (int(value) for value in header.groups())
                if not index == scan_in == scan_out == len(chains):
                    fail("%s line %d: chain %d out of order" % (path, number, index))
                chains.append({"flops": flops, "lockups": lockups, "inverted": inverted, "members": []})
                continue
            member = MEMBER.match(line)
            if not member or not chains:
                fail("%s line %d is not understood: %s" % (path, number, line))
            chain, position, name, domain, kind = member.groups()
            current = chains[-1]
            if int(chain) != len(chains) - 1 or int(position) != len(current["members"]) + 1:
                fail("%s line %d: position %s of chain %s is out of order" % (path, number, position, chain))
            current["members"].append((name, domain, kind))

    if len(chains) != expected_count:
        fail("%s describes %d chains, not %d" % (path, len(chains), expected_count))
    for index, chain in enumerate(chains):
        kinds = [kind for _, _, kind in chain["members"]]
        if kinds.count("flop") != chain["flops"] or kinds.count("latch") != chain["lockups"]:
            fail("chain %d lists %d flops and %d latches, its header says %d and %d"
                 % (index, kinds.count("flop"), kinds.count("latch"), chain["flops"], chain["lockups"]))
        domains = [domain for _, domain, kind in chain["members"] if kind == "flop"]
        changes = sum(1 for first, second in zip(domains, domains[1:]) if first != second)
        if changes != chain["lockups"]:
            fail("chain %d changes clock %d times but has %d lockup latches" % (index, changes, chain["lockups"]))
    return chains


def read_instances(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[name[1:] if name.startswith("\\") else name] = master
    if not instances:
        fail("no cell instance found in " + path)
    return instances


def kit_modules(folder):
    """Module and primitive texts of the kit's RVT cell models, by name."""
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive\b", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def write_cells(path, masters, folder):
    """One file with a model of every kit cell in the netlist. The kit ships RVT models only, and the
    LVT and SLVT cells are the same functions under other names."""
    modules, primitives = kit_modules(folder)
    parts = ["`timescale 1ns/10ps", "`celldefine"]
    parts += [primitives[name] for name in sorted(primitives)]
    for master in sorted(masters):
        cell = KIT_CELL.match(master)
        if not cell:
            continue
        base = cell.group(1) + "_ASAP7_75t_R"
        if base not in modules:
            fail("the kit has no model of " + master)
        parts.append(re.sub(r"^module\s+\w+", "module " + master, modules[base], count=1))
    parts.append("`endcelldefine")
    with open(path, "w") as handle:
        handle.write("\n\n".join(parts) + "\n")


def write_table(path, chains, instances):
    lines = ["localparam int CHAIN_COUNT = %d;" % len(chains)]
    lines.append("localparam int CHAIN_FLOPS [CHAIN_COUNT] = '{%s};"
                 % ", ".join(str(chain["flops"]) for chain in chains))
    lines.append("localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{%s};"
                 % ", ".join(str(chain["inverted"]) for chain in chains))
    lines.append("")

    # Positions count flops only, since a lockup latch adds no shift cycle. A latch passes on the
    # output of the flop before it, so it is peeked as that flop's position.
    lines.append("task automatic peek_flops();")
    for index, chain in enumerate(chains):
        position = 0
        for name, _, kind in chain["members"]:
            master = instances.get(name)
            if master is None:
                fail("chain %d names %s, which the netlist lacks" % (index, name))
            if kind == "latch":
                if not master.startswith(("DLL", "DHL")):
                    fail("lockup %s of chain %d is a %s" % (name, index, master))
                if not position:
                    fail("lockup %s starts chain %d" % (name, index))
                lines.append("  peek(%d, %d, dut.\\%s .Q);" % (index, position, name))
                continue
            if not master.startswith("SDF"):
                fail("%s of chain %d is a %s, not a scan flop" % (name, index, master))
            position += 1
            lines.append("  peek(%d, %d, dut.\\%s .QN);" % (index, position, name))
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="scan-inserted netlist of the placement")
    parser.add_argument("chains", help="chain order written by the scan stitching")
    parser.add_argument("out_dir", help="folder for scan_chains.svh and cells.v")
    parser.add_argument("--chain-count", type=int, default=8)
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                             "platforms/asap7/verilog/stdcell"))
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            fail("no file " + path)
    chains = read_chains(arguments.chains, arguments.chain_count)
    instances = read_instances(arguments.netlist)
    # Spare flops are scan flops too, but stay off the chains with their inputs tied
    spares = sum(1 for name, master in instances.items() if master.startswith("SDF") and re.match(r"spare_\d+_flop$", name))
    scan_flops = sum(1 for master in instances.values() if master.startswith("SDF")) - spares
    listed = sum(chain["flops"] for chain in chains)
    if scan_flops != listed:
        fail("the netlist has %d scan flops besides %d spares and the chains list %d" % (scan_flops, spares, listed))

    os.makedirs(arguments.out_dir, exist_ok=True)
    write_table(os.path.join(arguments.out_dir, "scan_chains.svh"), chains, instances)
    write_cells(os.path.join(arguments.out_dir, "cells.v"), set(instances.values()), arguments.kit_models)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail("stopped on %s: %s" % (type(error).__name__, error))
