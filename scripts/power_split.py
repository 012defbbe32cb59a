#!/usr/bin/env python3
"""Peak power of the block by unit, by class and by clock gate."""

import argparse
import glob
import json
import math
import os
import re
import sys
import textwrap

CORE_CLOCK = "clk"
TOLERANCE = 0.005
FULL_RATE = 0.01
TOP_GROUPS = 40
MACRO_CELLS = "macros (instances.tsv)"
MACRO_FIGURES = "macros (sign-off figures)"

STANDARD_CELL = re.compile(r"^([A-Z0-9]+?)x(p?)(\d+)f?_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S", re.S)
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    sys.exit(f"power_split: {message}")


def open_input(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return open(path)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: not a number: {text!r}")
    if not math.isfinite(value):
        fail(f"{where}: not a finite number: {text!r}")
    return value


# Power run

def read_instances(path):
    instances = {}
    with open_input(path) as table:
        if table.readline().rstrip("\n").split("\t") != TABLE_HEADER:
            fail(f"{path}:1: unexpected header")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_HEADER):
                fail(f"{path}:{line_number}: cannot parse {line.strip()!r}")
            name, cell = fields[:2]
            if name in instances:
                fail(f"{path}:{line_number}: {name} listed twice")
            values = [number(field, f"{path}:{line_number}") * 1e3 for field in fields[2:]]
            instances[name] = {"cell": cell, "internal": values[0], "total": values[3]}
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_activity(path):
    activity = {}
    trailer = None
    with open_input(path) as lines:
        for line_number, line in enumerate(lines, 1):
            # The file ends in the loop that applies the table, which must be complete.
            if trailer is None and line.startswith("foreach {objects setter}"):
                trailer = ""
            if trailer is not None:
                trailer += line
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{line_number}: cannot parse {line.strip()!r}")
            pin = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[pin] = number(match.group(2), f"{path}:{line_number}")
            number(match.group(3), f"{path}:{line_number}")
    if trailer is None or trailer.count("{") != trailer.count("}") or not trailer.rstrip().endswith("}"):
        fail(f"{path}: the closing foreach loop is missing or cut short")
    return activity


def read_report(path):
    with open_input(path) as handle:
        try:
            figures = json.load(handle)["figures"]
        except (ValueError, KeyError) as error:
            fail(f"{path}: cannot read the figures ({error})")
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: no {key}")
    return figures


def check_period(figures, period_ns):
    recorded = figures.get(f"period_{CORE_CLOCK}_ns")
    if isinstance(recorded, (int, float)) and abs(recorded / period_ns - 1) > FULL_RATE:
        fail(f"the power run was made at {recorded} ns, not at {period_ns} ns")


def read_macro_pins(folder):
    # Pin directions and clock pins of the macros come from their Liberty in the power run.
    macros = {}
    paths = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    if not paths:
        fail(f"missing file {folder}/power/macro*.lib")
    for path in paths:
        cell = None
        pin = None
        with open_input(path) as handle:
            lines = handle.readlines()
        for line in lines:
            if match := re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line):
                cell = match.group(1)
                macros[cell] = {"outputs": set(), "clocks": set()}
            elif match := re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line):
                pin = match.group(2)
            elif cell and pin and re.match(r"\s*direction\s*:\s*output", line):
                macros[cell]["outputs"].add(pin)
            elif cell and pin and re.match(r"\s*clock\s*:\s*true", line):
                macros[cell]["clocks"].add(pin)
    return macros


# Netlist

class Tokens:
    def __init__(self, path):
        with open_input(path) as handle:
            text = handle.read()
        self.path = path
        self.items = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            fail(f"{self.path}: the netlist ends before its endmodule")
        if expected is not None and token != expected:
            fail(f"{self.path}: cannot parse the netlist, expected {expected!r} at {token!r}, token {self.at}")
        self.at += 1
        return token


def identifier(tokens):
    token = tokens.take()
    if token.startswith("\\"):
        return token[1:]
    if not re.match(r"[A-Za-z_]", token):
        fail(f"{tokens.path}: cannot parse the netlist, expected a name at {token!r}, token {tokens.at}")
    return token


def bit_range(tokens):
    tokens.take("[")
    first = int(tokens.take())
    last = first
    if tokens.peek() == ":":
        tokens.take()
        last = int(tokens.take())
    tokens.take("]")
    step = -1 if first >= last else 1
    return list(range(first, last + step, step))


def parse_term(tokens, widths):
    token = tokens.peek()
    if re.match(r"\d+'", token):
        tokens.take()
        return ["constant"] * int(token.split("'")[0])
    name = identifier(tokens)
    if tokens.peek() == "[":
        return [f"{name}[{index}]" for index in bit_range(tokens)]
    if name in widths:
        return [f"{name}[{index}]" for index in widths[name]]
    return [name]


def parse_expression(tokens, widths):
    if tokens.peek() == ")":
        return []
    if tokens.peek() != "{":
        return parse_term(tokens, widths)
    tokens.take("{")
    bits = parse_term(tokens, widths)
    while tokens.peek() == ",":
        tokens.take()
        bits += parse_term(tokens, widths)
    tokens.take("}")
    return bits


def parse_declaration(tokens, kind, netlist):
    indices = bit_range(tokens) if tokens.peek() == "[" else None
    while True:
        name = identifier(tokens)
        if indices is not None:
            netlist["widths"][name] = indices
        if kind in ("input", "output"):
            for bit in ([f"{name}[{index}]" for index in indices] if indices else [name]):
                netlist["ports"][bit] = kind
        if tokens.take() == ";":
            return


def parse_instance(tokens, cell, netlist):
    name = identifier(tokens)
    if name in netlist["instances"]:
        fail(f"{tokens.path}: instance {name} declared twice")
    pins = {}
    tokens.take("(")
    while tokens.peek() != ")":
        tokens.take(".")
        pin = tokens.take()
        tokens.take("(")
        bits = parse_expression(tokens, netlist["widths"])
        tokens.take(")")
        for position, net in enumerate(bits):
            pins[pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"] = net
        if tokens.peek() == ",":
            tokens.take()
    tokens.take(")")
    tokens.take(";")
    netlist["instances"][name] = {"cell": cell, "pins": pins}


def read_netlist(path):
    tokens = Tokens(path)
    netlist = {"ports": {}, "widths": {}, "instances": {}}
    tokens.take("module")
    netlist["name"] = identifier(tokens)
    tokens.take("(")
    while tokens.take() != ")":
        pass
    tokens.take(";")
    while (token := tokens.take()) != "endmodule":
        if token in ("input", "output", "wire"):
            parse_declaration(tokens, token, netlist)
        elif token in ("inout", "assign", "module", "reg", "parameter", "#"):
            fail(f"{path}: cannot parse the netlist, '{token}' is not handled (token {tokens.at})")
        else:
            parse_instance(tokens, token, netlist)
    if tokens.peek() is not None:
        fail(f"{path}: more than one module, the netlist must be flat")
    return netlist


# Cell kinds and connectivity

def cell_family(cell):
    match = STANDARD_CELL.match(cell)
    if not match:
        return None
    drive = float(("0." if match.group(2) else "") + match.group(3))
    return {"family": match.group(1), "drive": drive, "vt": match.group(4)}


def cell_kind(cell, macros):
    if cell in macros:
        return "macro"
    family = cell_family(cell)
    if family is None:
        fail(f"unknown cell {cell} in the netlist")
    name = family["family"]
    if name.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "register"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith(("INV", "CKINV")):
        return "inverter"
    if name.startswith("TIE"):
        return "tie"
    return "logic"


def is_output(instance, pin, macros):
    if instance["cell"] in macros:
        return pin.split("[")[0] in macros[instance["cell"]]["outputs"]
    return pin in OUTPUT_PINS


def connect(netlist, macros):
    drivers = {}
    loads = {}
    for name, instance in netlist["instances"].items():
        instance["kind"] = cell_kind(instance["cell"], macros)
        outputs = [pin for pin in instance["pins"] if is_output(instance, pin, macros)]
        for pin, net in instance["pins"].items():
            if pin in outputs:
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    undriven = [net for net in loads if net not in drivers and netlist["ports"].get(net) != "input"]
    if undriven:
        fail(f"{len(undriven)} nets have loads but no driver, first {undriven[0]}")
    netlist["drivers"] = drivers
    netlist["loads"] = loads


def check_against_power(netlist, power):
    missing = [name for name in netlist["instances"] if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power figure, first {missing[0]}: "
             "the netlist and the power run are not from the same layout")
    for name, instance in netlist["instances"].items():
        if power[name]["cell"] != instance["cell"]:
            fail(f"{name} is {instance['cell']} in the netlist and {power[name]['cell']} in the power run")
    extra = [name for name in power if name not in netlist["instances"] and power[name]["total"] != 0]
    if extra:
        fail(f"{len(extra)} instances of the power run draw power but are not in the netlist, first {extra[0]}")


# Clock network

def trace_clock(net, netlist):
    # Walk back from a clock pin through buffers and inverters, passing at most one clock gate.
    buffers = []
    gate = None
    while True:
        if netlist["ports"].get(net) == "input":
            return {"root": net, "gate": gate, "buffers": buffers}
        if net not in netlist["drivers"]:
            fail(f"clock net {net} has no driver")
        name, _ = netlist["drivers"][net]
        instance = netlist["instances"][name]
        if instance["kind"] == "tie":
            return {"root": "constant", "gate": gate, "buffers": buffers}
        if instance["kind"] in ("buffer", "inverter"):
            buffers.append(name)
            net = instance["pins"]["A"]
        elif instance["kind"] == "gate" and gate is None:
            gate = name
            net = instance["pins"]["CLK"]
        else:
            fail(f"clock net {net} is driven by {name} ({instance['cell']}), which the trace does not pass")


def clock_pins(instance, macros):
    if instance["kind"] == "macro":
        return [pin for pin in instance["pins"] if pin in macros[instance["cell"]]["clocks"]]
    if instance["kind"] in ("register", "gate"):
        return ["CLK"]
    return []


def trace_clocks(netlist, macros):
    tree = set()
    for instance in netlist["instances"].values():
        for pin in clock_pins(instance, macros):
            trace = trace_clock(instance["pins"][pin], netlist)
            tree.update(trace["buffers"])
            if instance["kind"] != "macro":
                instance["clock"] = trace
    for name in tree:
        netlist["instances"][name]["kind"] = "clock tree"


def root_rates(netlist, activity, period_ns):
    rates = {"constant": 0.0}
    for instance in netlist["instances"].values():
        root = instance.get("clock", {}).get("root")
        if root and root not in rates:
            if root not in activity:
                fail(f"no activity for the clock port {root}")
            rates[root] = activity[root]
    core = 2e9 / period_ns
    if CORE_CLOCK not in rates:
        fail(f"no register is clocked from {CORE_CLOCK}")
    if abs(rates[CORE_CLOCK] / core - 1) > FULL_RATE:
        fail(f"{CORE_CLOCK} toggles at {rates[CORE_CLOCK]:.5g}/s in the activity, not at 2/{period_ns} ns")
    rates[CORE_CLOCK] = core
    return rates


# Registers

def pin_rate(activity, name, pin):
    key = f"{name}.{pin}"
    if key not in activity:
        fail(f"no activity entry for {key}")
    return activity[key]


def register_activity(netlist, activity, rates):
    for name, instance in netlist["instances"].items():
        if instance["kind"] not in ("register", "gate"):
            continue
        instance["clock rate"] = pin_rate(activity, name, "CLK")
        instance["root rate"] = rates[instance["clock"]["root"]]
        if instance["kind"] == "gate":
            instance["gated rate"] = pin_rate(activity, name, "GCLK")
            continue
        family = cell_family(instance["cell"])["family"]
        output = "QN" if family.startswith("SDF") or family.endswith("QN") else "Q"
        instance["data rate"] = pin_rate(activity, name, "D")
        instance["output rate"] = pin_rate(activity, name, output)


def is_idle_reference(instance):
    full = instance["root rate"] > 0 and abs(instance["clock rate"] / instance["root rate"] - 1) <= FULL_RATE
    return full and instance["data rate"] == 0 and instance["output rate"] == 0


def clock_energy(netlist, power):
    # Internal power per clock transition of idle registers, by cell type
    samples = {}
    for name, instance in netlist["instances"].items():
        if instance["kind"] == "register" and is_idle_reference(instance):
            samples.setdefault(instance["cell"], []).append(power[name]["internal"] / instance["clock rate"])
    energy = {cell: sum(values) / len(values) for cell, values in samples.items()}
    return energy, {cell: len(values) for cell, values in samples.items()}


def nearest_reference(cell, energy):
    own = cell_family(cell)
    candidates = [other for other in energy
                  if cell_family(other)["family"] == own["family"] and cell_family(other)["vt"] == own["vt"]]
    if not candidates:
        fail(f"no idle register of {cell} or of another drive of {own['family']} at the same Vt "
             "to take the clock pin power from")
    return min(candidates, key=lambda other: (abs(cell_family(other)["drive"] - own["drive"]), other))


def split_registers(netlist, power):
    energy, counts = clock_energy(netlist, power)
    fallbacks = {}
    for name, instance in netlist["instances"].items():
        if instance["kind"] != "register":
            continue
        cell = instance["cell"]
        if cell not in energy and instance["clock rate"] > 0:
            fallbacks[cell] = nearest_reference(cell, energy)
        source = fallbacks.get(cell, cell)
        clock_part = energy[source] * instance["clock rate"] if instance["clock rate"] > 0 else 0.0
        instance["clock power"] = clock_part
        instance["other power"] = power[name]["total"] - clock_part
    return energy, counts, fallbacks


# Attribution of logic to units

def unit_of(name):
    if "." not in name:
        return re.sub(r"\d+", "[]", name)
    return re.sub(r"\[\d+\]", "", name.split(".", 1)[0])


def endpoint_units(net, netlist, memo, active):
    units = set()
    if netlist["ports"].get(net) == "output":
        units.add("output ports")
    for name, _ in netlist["loads"].get(net, []):
        kind = netlist["instances"][name]["kind"]
        if kind in ("register", "gate", "macro"):
            units.add(unit_of(name))
        elif kind == "clock tree":
            units.add("clock tree")
        else:
            units |= logic_units(name, netlist, memo, active)
    return units


def logic_units(name, netlist, memo, active):
    if name in memo:
        return memo[name]
    if name in active:
        fail(f"combinational loop through {name}")
    active.add(name)
    instance = netlist["instances"][name]
    units = set()
    for pin, net in instance["pins"].items():
        if netlist["drivers"].get(net) == (name, pin):
            units |= endpoint_units(net, netlist, memo, active)
    active.discard(name)
    memo[name] = frozenset(units)
    return memo[name]


def attribute_logic(netlist, power):
    sys.setrecursionlimit(100000)
    memo = {}
    shares = {}
    reached = {}
    for name, instance in netlist["instances"].items():
        if instance["kind"] not in ("buffer", "inverter", "tie", "logic"):
            continue
        units = logic_units(name, netlist, memo, set())
        reached[len(units)] = reached.get(len(units), 0) + 1
        units = units or {"no endpoint"}
        for unit in units:
            shares[unit] = shares.get(unit, 0.0) + power[name]["total"] / len(units)
    return shares, reached


# Tables

def is_port_buffer(instance, netlist):
    if instance["kind"] != "buffer":
        return False
    source = netlist["ports"].get(instance["pins"].get("A"))
    target = netlist["ports"].get(instance["pins"].get("Y"))
    return source == "input" or target == "output"


def by_unit(netlist, power, shares):
    rows = {}
    for name, instance in netlist["instances"].items():
        kind = instance["kind"]
        if kind == "register":
            row = rows.setdefault(unit_of(name), {"registers": 0, "register": 0.0})
            row["registers"] += 1
            row["register"] += power[name]["total"]
        elif kind in ("clock tree", "gate", "macro"):
            label = {"clock tree": "clock tree buffers", "gate": "clock gates", "macro": MACRO_CELLS}[kind]
            rows.setdefault(label, {"registers": 0, "register": 0.0, "cells": 0.0})
            rows[label]["cells"] = rows[label].get("cells", 0.0) + power[name]["total"]
    for unit, share in shares.items():
        rows.setdefault(unit, {"registers": 0, "register": 0.0})
        rows[unit]["logic"] = share
    return rows


def by_class(netlist, power):
    classes = dict.fromkeys(["clock tree buffers", "clock gates", "register clock pins",
                             "register data and internal", "combinational logic",
                             "long-net and repair buffers", "ports", MACRO_CELLS], 0.0)
    for name, instance in netlist["instances"].items():
        kind = instance["kind"]
        total = power[name]["total"]
        if kind == "register":
            classes["register clock pins"] += instance["clock power"]
            classes["register data and internal"] += instance["other power"]
        elif kind == "buffer":
            label = "ports" if is_port_buffer(instance, netlist) else "long-net and repair buffers"
            classes[label] += total
        else:
            label = {"clock tree": "clock tree buffers", "gate": "clock gates", "macro": MACRO_CELLS}
            classes[label.get(kind, "combinational logic")] += total
    return classes


def group_name(name):
    return re.sub(r"(\[\d+\])+", "[]", name.split("$", 1)[0])


def by_gate(netlist, power):
    gates = {}
    groups = {}
    for name, instance in netlist["instances"].items():
        if instance["kind"] == "gate":
            gates.setdefault(name, {"registers": 0, "power": 0.0, "clock": 0.0})
        if instance["kind"] != "register":
            continue
        gate = instance["clock"]["gate"]
        if gate:
            entry = gates.setdefault(gate, {"registers": 0, "power": 0.0, "clock": 0.0})
        else:
            key = (group_name(name), instance["clock"]["root"])
            entry = groups.setdefault(key, {"registers": 0, "power": 0.0, "clock": 0.0, "rate": 0.0, "changes": 0.0})
            entry["rate"] += instance["clock rate"]
            cycles = instance["root rate"] / 2
            entry["changes"] += instance["output rate"] / cycles if cycles else 0.0
        entry["registers"] += 1
        entry["power"] += power[name]["total"]
        entry["clock"] += instance["clock power"]
    return gates, groups


# Report

def mw(value, digits=3):
    if value != 0 and abs(value) < 0.5 * 10 ** -digits:
        return f"{value:.1e}"
    return f"{value:.{digits}f}"


def paragraph(text):
    return textwrap.wrap(text, 96) + [""]


def line(label, *columns, width=44):
    return f"{label:<{width}}" + "".join(f"{column:>11}" for column in columns)


def share(name, value, logic_total):
    return "" if name.startswith("macros") else f"{100 * value / logic_total:.1f}%"


def unit_lines(rows, logic_total, reached):
    single = reached.get(1, 0)
    split = sum(count for units, count in reached.items() if units > 1)
    unreached = reached.get(0, 0)
    lines = paragraph(
        "Registers (SDFH, DFF and the scan lockup latch) count for the unit named by the first level "
        "of their hierarchy, array indices folded. Combinational cells, buffers and tie cells have "
        "flat names, so each one is traced forward through combinational logic to the registers, "
        "clock gate enables, macro pins and output ports that its output reaches, and its power is "
        "split equally among the units reached. A clock gate enable counts for the unit in the gate's "
        f"name. Of the {single + split + unreached:,} cells traced, {single:,} reach one unit, "
        f"{split:,} are split among 2 to {max(reached)} and {unreached:,} reach none.")
    lines += paragraph(
        "The macros' rows are their own lines in instances.tsv and the rest of report.json's "
        "macro_power_mw, which holds the fixed figure per macro of the sign-off configuration. "
        "The share is of the power without the macros.")
    lines.append(line("Unit", "registers", "reg mW", "logic mW", "total mW", "share"))
    totals = {name: row["register"] + row.get("logic", 0.0) + row.get("cells", 0.0) for name, row in rows.items()}
    for name in sorted(rows, key=lambda unit: (unit.startswith("macros"), -totals[unit])):
        row = rows[name]
        logic = row.get("logic", 0.0) + row.get("cells", 0.0)
        registers = (str(row["registers"]), mw(row["register"])) if row["registers"] else ("", "")
        lines.append(line(name, *registers, mw(logic), mw(totals[name]), share(name, totals[name], logic_total)))
    lines.append(line("total", str(sum(row["registers"] for row in rows.values())), "", "",
                      mw(sum(totals.values()))))
    return lines, sum(totals.values())


def negative_rest(netlist):
    registers = [(name, instance) for name, instance in netlist["instances"].items()
                 if instance["kind"] == "register" and instance["other power"] < 0]
    groups = {}
    for name, _ in registers:
        groups[group_name(name)] = groups.get(group_name(name), 0) + 1
    largest = sorted(groups, key=lambda group: -groups[group])[:3]
    return len(registers), sum(instance["other power"] for _, instance in registers), largest


def class_lines(classes, logic_total, netlist, energy, counts, fallbacks):
    lines = paragraph(
        "The clock part of a register is its clock pin toggle rate times the mean internal energy "
        "per clock transition of the registers of its cell type that are clocked in every cycle of "
        "their clock while their D and Q never toggle in the window. The rest of its power counts as "
        "data and internal.")[:-1]
    for cell in sorted(energy):
        lines.append(f"  {cell:<24} {counts[cell]:>5} idle registers, {energy[cell] * 1e12:.3f} fJ per clock transition")
    for cell, source in sorted(fallbacks.items()):
        lines.append(f"  {cell:<24} has no idle register, so {source} is taken (nearest drive, same Vt)")
    count, rest, largest = negative_rest(netlist)
    lines.append("")
    if count:
        lines += paragraph(
            f"{count:,} registers draw less in all than their clock part so taken, {mw(rest)} mW "
            f"together, mostly in {', '.join(largest)}. The negative rest is kept so that the "
            "classes add up.")
    lines += paragraph(
        "Clock tree buffers are those met when every register, clock gate and macro clock pin is "
        "traced back to its port. Ports are the buffers whose input is a block input or whose output "
        "is a block output, and long-net and repair buffers are the other BUF and HB cells.")
    lines.append(line("Class", "mW", "share"))
    for name, value in classes.items():
        if name == "ports" and value == 0:
            continue
        lines.append(line(name, mw(value), share(name, value, logic_total)))
    lines.append(line("total", mw(sum(classes.values()))))
    return lines


def gate_lines(netlist, power, gates):
    lines = paragraph(
        "Each register clock pin is traced back through buffers to its port, passing at most one "
        "clock gate. The enable is the gate's GCLK toggle rate over that of its clock port, taken as "
        f"2 / {netlist['period']} ns for {CORE_CLOCK}.")
    lines.append(line("Clock gate", "registers", "enable", "reg mW", "clk pin mW", "gate mW", width=60))
    for name in sorted(gates, key=lambda gate: (-gates[gate]["power"], gate)):
        gate = gates[name]
        instance = netlist["instances"][name]
        enable = instance["gated rate"] / instance["root rate"] if instance["root rate"] else 0.0
        lines.append(line(name, str(gate["registers"]), f"{100 * enable:.2f}%", mw(gate["power"]),
                          mw(gate["clock"]), mw(power[name]["total"], 4), width=60))
    lines.append(line(f"{len(gates)} clock gates", str(sum(gate["registers"] for gate in gates.values())), "",
                      mw(sum(gate["power"] for gate in gates.values())),
                      mw(sum(gate["clock"] for gate in gates.values())),
                      mw(sum(power[name]["total"] for name in gates), 4), width=60))
    return lines


def group_row(label, entries):
    registers = sum(entry["registers"] for entry in entries)
    columns = [str(registers), mw(sum(entry["power"] for entry in entries)), mw(sum(entry["clock"] for entry in entries))]
    return line(label, *columns, width=60)


def group_lines(groups):
    lines = paragraph(
        "Registers on a free-running clock are grouped by name with their indices stripped. Q changes "
        "is the mean fraction of the clock's cycles in which a register's output changes.")
    lines.append(line("Register group (clock)", "registers", "mW", "clk pin mW", "clock MHz", "Q changes", width=60))
    order = sorted(groups, key=lambda key: (-groups[key]["power"], key))
    clocked = [key for key in order if key[1] != "constant"]
    for key in clocked[:TOP_GROUPS]:
        group = groups[key]
        rate = group["rate"] / group["registers"] / 2e6
        changes = group["changes"] / group["registers"]
        lines.append(line(f"{key[0]} ({key[1]})", str(group["registers"]), mw(group["power"]),
                          mw(group["clock"]), f"{rate:.1f}", f"{100 * changes:.1f}%", width=60))
    rest = clocked[TOP_GROUPS:]
    if rest:
        lines.append(group_row(f"{len(rest)} other groups", [groups[key] for key in rest]))
    constant = [groups[key] for key in order if key[1] == "constant"]
    if constant:
        lines.append(group_row("clock pin tied to a constant", constant))
    lines.append(group_row("ungated registers", groups.values()))
    return lines


def check_total(label, value, reference, problems):
    difference = value / reference - 1 if reference else math.inf
    if abs(difference) > TOLERANCE:
        problems.append(f"{label}: {value:.4f} mW against {reference:.4f} mW ({100 * difference:+.2f}%)")
    return f"{100 * difference:+.3f}%"


def total_lines(figures, macro_total, logic_total, unit_total, class_total):
    reference = figures["power_mw"] - figures["macro_power_mw"]
    problems = []
    lines = paragraph("The timer's own groups in report.json are listed for comparison only.")
    lines.append(line("Reconciliation with report.json", "mW", "report mW", "difference"))
    for label, value, target in (("logic, sum of instances", logic_total, reference),
                                 ("logic, by unit", unit_total - macro_total, reference),
                                 ("logic, by class", class_total - macro_total, reference),
                                 ("whole block", unit_total, figures["power_mw"])):
        lines.append(line(label, f"{value:.3f}", f"{target:.3f}", check_total(label, value, target, problems)))
    for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        if isinstance(figures.get(key), (int, float)):
            lines.append(line(f"{key} in report.json", "", f"{figures[key]:.3f}"))
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder with power/, activity/ and report.json")
    parser.add_argument("netlist", help="final Verilog netlist of the same layout")
    parser.add_argument("period", type=float, help="core clock period in ns")
    arguments = parser.parse_args()
    if not arguments.period > 0:
        fail("the period must be positive")

    # Inputs
    power = read_instances(os.path.join(arguments.run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(arguments.run, "activity", "activity.tcl"))
    figures = read_report(os.path.join(arguments.run, "report.json"))
    check_period(figures, arguments.period)
    macros = read_macro_pins(arguments.run)
    netlist = read_netlist(arguments.netlist)
    netlist["period"] = arguments.period

    # Structure
    connect(netlist, macros)
    check_against_power(netlist, power)
    trace_clocks(netlist, macros)
    rates = root_rates(netlist, activity, arguments.period)
    register_activity(netlist, activity, rates)

    # Split
    energy, counts, fallbacks = split_registers(netlist, power)
    shares, reached = attribute_logic(netlist, power)
    units = by_unit(netlist, power, shares)
    classes = by_class(netlist, power)
    gates, groups = by_gate(netlist, power)

    # Totals
    logic_total = sum(power[name]["total"] for name, instance in netlist["instances"].items()
                      if instance["kind"] != "macro")
    # The sign-off run adds a fixed figure per macro that instances.tsv does not hold.
    macro_figures = figures["macro_power_mw"] - classes[MACRO_CELLS]
    if macro_figures < -TOLERANCE * figures["macro_power_mw"]:
        fail(f"the macros draw {classes[MACRO_CELLS]:.4f} mW in instances.tsv, "
             f"more than macro_power_mw {figures['macro_power_mw']:.4f} mW")
    classes[MACRO_FIGURES] = macro_figures
    units[MACRO_FIGURES] = {"registers": 0, "register": 0.0, "cells": macro_figures}
    macro_total = figures["macro_power_mw"]
    unit_table, unit_total = unit_lines(units, logic_total, reached)
    totals, problems = total_lines(figures, macro_total, logic_total, unit_total, sum(classes.values()))
    if problems:
        fail("totals do not reconcile with report.json: " + "; ".join(problems))

    # Report
    print(f"Peak power of {netlist['name']}: {figures['power_mw']:.3f} mW, core clock {arguments.period} ns")
    print(f"Power run: {arguments.run}")
    print(f"Netlist:   {arguments.netlist}")
    print()
    sections = [
        ("By unit", unit_table),
        ("By class", class_lines(classes, logic_total, netlist, energy, counts, fallbacks)),
        ("By clock gate", gate_lines(netlist, power, gates)),
        (f"Ungated registers, top {TOP_GROUPS} groups by power", group_lines(groups)),
        ("Totals", totals),
    ]
    for title, lines in sections:
        print(title)
        print("-" * len(title))
        print("\n".join(lines))
        print()


if __name__ == "__main__":
    main()
