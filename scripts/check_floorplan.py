#!/usr/bin/env python3
"""Holds the floorplan, the placed design and the scan chains to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defparse  # noqa: E402

WEST = ["s_axis_tvalid", "s_axis_tdata", "s_axis_tkeep", "s_axis_tlast", "s_axis_tuser", "s_axis_tready",
        "cand_valid", "cand_data", "cand_ready", "clk", "rst_n"]
EAST = ["res_valid", "res_ready", "res_data"]
SOUTH = ["reg_clk", "reg_rst_n", "reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata",
         "test_mode", "scan_en", "scan_in", "scan_out"]
PINS_WEST = {"N": True, "FS": True, "FN": False, "S": False}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print("%s: %s" % ("pass" if passed else "FAIL", text))
        if not passed:
            self.failures += 1
        return passed


def plain(name):
    return name.replace("\\", "")


def port_order(names, groups):
    ordered = []
    for group in groups:
        members = []
        for name in names:
            match = re.match(r"^%s(\[(\d+)\])?$" % re.escape(group), name)
            if match:
                members.append((int(match.group(2) or 0), name))
        ordered += [name for _, name in sorted(members)]
    return ordered


def box_of(design, lef, name):
    component = design.components[name]
    width, height = (value * design.units for value in lef.macros[component["master"]]["size"])
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def cell_areas(design, lef):
    cells = macros = 0.0
    for component in design.components.values():
        macro = lef.macros[component["master"]]
        area = macro["size"][0] * macro["size"][1]
        if macro["class"] and macro["class"].startswith("BLOCK"):
            macros += area
        else:
            cells += area
    return cells, macros


def check_outline(report, floorplan, placed, lef, settings, frozen_outline, compact):
    x1, y1, x2, y2 = placed.die
    aspect = (y2 - y1) / (x2 - x1)
    target = float(settings["aspect_ratio"])
    report.check(abs(aspect / target - 1) <= 0.005, "die %.3f x %.3f um, height over width %.4f (target %.2f)" % (
        (x2 - x1) / placed.units, (y2 - y1) / placed.units, aspect, target))
    report.check(floorplan.die == placed.die, "the placed die is the floorplan's")

    rows = floorplan.rows
    if not report.check(bool(rows), "the floorplan has rows"):
        return
    left = min(row["x"] for row in rows)
    bottom = min(row["y"] for row in rows)
    right = max(row["x"] + row["count"] * row["step"] for row in rows)
    top = max(row["y"] for row in rows) + float(settings["row_height"]) * floorplan.units
    core = (right - left) * (top - bottom) / floorplan.units ** 2
    cells, macros = cell_areas(floorplan, lef)
    utilization = (cells + macros) / core
    target = float(settings["target_utilization"])
    areas = "cells %.1f um2, macros %.1f um2, core %.1f um2" % (cells, macros, core)
    if compact:
        # A compact release keeps the outline that its first netlist sized to start at the target or
        # above it. A later netlist starts where its size puts it, and not above the target.
        target = float(settings["compact_utilization"])
        sites, core_rows = (int(value) for value in settings["compact_core_" + compact.replace(".", "_")].split())
        margin = float(settings["core_margin"])
        width = sites * float(settings["site_width"]) + 2 * margin
        height = core_rows * float(settings["row_height"]) + 2 * margin
        report.check(abs((x2 - x1) / placed.units - width) < 0.0005 and abs((y2 - y1) / placed.units - height) < 0.0005,
                     "die is the outline of release %s, %.3f x %.3f um" % (compact, width, height))
        report.check(utilization <= target + 0.005,
                     "floorplan utilization %.2f%% in the outline of release %s (%s, at most %.1f%%)" % (
                         100 * utilization, compact, areas, 100 * target + 0.5))
    elif frozen_outline:
        # A netlist laid out in the outline frozen with release 1.0 starts where its size puts it, and
        # must not start above the target that sized the outline.
        report.check(utilization <= target + 0.005,
                     "floorplan utilization %.2f%% in the frozen outline (%s, at most %.0f%%)" % (
                         100 * utilization, areas, 100 * target))
    else:
        report.check(abs(utilization - target) <= 0.005,
                     "floorplan utilization %.2f%% (%s, target %.0f%%)" % (100 * utilization, areas, 100 * target))


def macro_roles(names):
    roles = {}
    for name in names:
        text = plain(name)
        match = re.match(r"^u_payload_bank\[(\d)\]\.u_wrap\.u_macro$", text)
        if match:
            roles[name] = "bank%s" % match.group(1)
        match = re.match(r"^u_rule_content\[(\d)\]\.u_wrap\.u_macro$", text)
        if match:
            roles[name] = "content%s" % match.group(1)
        if text == "u_rule_desc.u_macro":
            roles[name] = "descriptor"
        if text == "u_cand_queue.u_wrap.u_macro":
            roles[name] = "queue"
    return roles


def check_macros(report, placed, lef, settings, compact, queue_macro):
    units = placed.units
    macros = [name for name, component in placed.components.items()
              if (lef.macros[component["master"]]["class"] or "").startswith("BLOCK")]
    roles = macro_roles(macros)
    report.check(len(macros) == 14 and len(roles) == 14, "%d macros, %d found by name" % (len(macros), len(roles)))
    boxes = {name: box_of(placed, lef, name) for name in macros}
    rows = placed.rows
    core = (min(row["x"] for row in rows), min(row["y"] for row in rows),
            max(row["x"] + row["count"] * row["step"] for row in rows),
            max(row["y"] for row in rows) + float(settings["row_height"]) * units)
    die_x1, die_y1, die_x2, die_y2 = placed.die
    middle_x = (die_x1 + die_x2) / 2
    middle_y = (die_y1 + die_y2) / 2

    outside = [name for name in macros if placed.components[name]["status"] not in ("FIXED", "PLACED") or
               not (die_x1 <= boxes[name][0] and boxes[name][2] <= die_x2 and
                    die_y1 <= boxes[name][1] and boxes[name][3] <= die_y2)]
    report.check(not outside, "every macro placed inside the die%s" % "".join(" " + plain(name) for name in outside))
    overlaps = [(a, b) for index, a in enumerate(macros) for b in macros[index + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2] and
                boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    report.check(not overlaps, "no macros overlap")

    # Macro arrangement
    by_role = {role: name for name, role in roles.items()}
    north = [name for name in macros if boxes[name][1] > middle_y]
    south = [name for name in macros if boxes[name][3] < middle_y]
    report.check(len(north) + len(south) == 14, "every macro is in the north or the south strip")
    for role, strip, half in [("bank0", north, "west"), ("bank1", north, "west"), ("bank2", north, "west"),
                              ("bank3", north, "west"), ("bank4", south, "west"), ("bank5", south, "west"),
                              ("bank6", south, "west"), ("bank7", south, "west"), ("descriptor", north, None),
                              ("queue", south, "west")]:
        name = by_role.get(role)
        inside = name in strip
        where = ", west half" if half else ""
        if half == "west" and compact:
            # Release 2.0's south strip is wider than half its die, so the banks need only lie west of
            # the strip's content macros.
            contents = [boxes[other][0] for other in strip if roles[other].startswith("content")]
            inside = inside and boxes[name][2] <= min(contents or [0])
            where = ", west of its content macros"
        elif half == "west":
            inside = inside and (boxes[name][0] + boxes[name][2]) / 2 < middle_x
        report.check(inside, "%s in the %s strip%s" % (role, "north" if strip is north else "south", where))
    for strip, label in ((north, "north"), (south, "south")):
        ranked = sorted(strip, key=lambda name: boxes[name][0])
        ends = {roles[name] for name in ranked[-2:]}
        report.check(ends <= {"content0", "content1", "content2", "content3"},
                     "content macros at the east end of the %s strip" % label)
    banks = [boxes[by_role["bank%d" % bank]][2] for bank in range(4)]
    contents = [boxes[name][0] for name in north if roles[name].startswith("content")]
    descriptor = boxes[by_role["descriptor"]]
    report.check(max(banks) <= descriptor[0] and descriptor[2] <= min(contents or [0]),
                 "descriptor between the banks and the content macros")
    queue = boxes[by_role["queue"]]
    report.check(all(queue[2] <= boxes[by_role["bank%d" % bank]][0] for bank in range(4, 8)),
                 "queue west of banks 4-7, next to the candidate pins")
    if queue_macro:
        master = placed.components[by_role["queue"]]["master"]
        report.check(master == queue_macro, "queue macro is %s, expected %s" % (master, queue_macro))

    # Pin edges face channels
    channel = float(settings["pin_channel"]) * units
    snap = 0.048 * units
    # Release 3.0's queue has a channel of its own, which faces no other macro's pins
    own_channel = queue_macro == "fakeregfile_64x64"
    for strip in (north, south):
        for name in strip:
            orient = placed.components[name]["orient"]
            west_pins = PINS_WEST.get(orient)
            if west_pins is None:
                report.check(False, "%s has the orientation %s" % (plain(name), orient))
                continue
            x1, y1, x2, y2 = boxes[name]
            if west_pins:
                facing = [boxes[other][2] for other in strip if other != name and boxes[other][2] <= x1]
                room = x1 - max(facing + [core[0]])
            else:
                facing = [boxes[other][0] for other in strip if other != name and boxes[other][0] >= x2]
                room = min(facing + [core[2]]) - x2
            need = channel
            if own_channel and roles[name] == "queue":
                need = float(settings["queue_pin_channel"]) * units
            report.check(room >= need - snap, "%s (%s) has %.2f um free at its pin edge" % (
                plain(name), orient, room / units))

    # Keep-outs
    halo = float(settings["macro_halo"]) * units
    intruders = []
    for name, component in placed.components.items():
        if name in boxes or component["status"] in (None, "UNPLACED"):
            continue
        width, height = (value * units for value in lef.macros[component["master"]]["size"])
        x1, y1, x2, y2 = component["x"], component["y"], component["x"] + width, component["y"] + height
        for macro, (mx1, my1, mx2, my2) in boxes.items():
            if x1 < mx2 + halo and x2 > mx1 - halo and y1 < my2 + halo and y2 > my1 - halo:
                intruders.append((name, macro))
    for name, macro in intruders[:10]:
        print("  %s within the keep-out of %s" % (plain(name), plain(macro)))
    report.check(not intruders, "no cell within %.2f um of a macro (%d found)" % (halo / units, len(intruders)))
    return boxes, south


def check_pins(report, placed, lef, settings, boxes, south_macros, compact, own_channel):
    units = placed.units
    die_x1, die_y1, die_x2, die_y2 = placed.die
    signal_pins = [name for name, pin in placed.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    allowed = {settings["edge_pin_layer_horizontal"], settings["edge_pin_layer_vertical"]}
    centers = {}
    unplaced = []
    for name in signal_pins:
        shapes = placed.pin_shapes(name)
        if not shapes:
            unplaced.append(name)
            continue
        layers = {shape[0] for shape in shapes}
        if not layers <= allowed:
            report.check(False, "%s on %s, expected %s" % (name, sorted(layers), sorted(allowed)))
        _, x1, y1, x2, y2 = shapes[0]
        side = "west" if x1 <= die_x1 else "east" if x2 >= die_x2 else "south" if y1 <= die_y1 else \
            "north" if y2 >= die_y2 else "inside"
        centers[name] = (side, (x1 + x2) / 2, (y1 + y2) / 2)
    report.check(not unplaced, "%d signal pins placed%s" % (len(signal_pins) - len(unplaced), "".join(" " + name for name in unplaced[:10])))

    for side, groups, axis, step in (("west", WEST, 2, -1), ("east", EAST, 2, -1), ("south", SOUTH, 1, 1)):
        names = port_order(signal_pins, groups)
        wrong = [name for name in names if centers.get(name, ("",))[0] != side]
        report.check(not wrong, "%d pins on the %s edge%s" % (len(names), side, (", not: " + " ".join(wrong[:5])) if wrong else ""))
        positions = [centers[name][axis] * step for name in names if name in centers]
        report.check(all(a < b for a, b in zip(positions, positions[1:])),
                     "%s pins in the order %s" % (side, " ".join(groups)))
    covered = set(port_order(signal_pins, WEST + EAST + SOUTH))
    report.check(covered == set(signal_pins), "every port belongs to an edge group")

    # South pins in the gap of the south strip
    # With the queue in a channel of its own, the gap is the one between two macro backs, even where
    # the queue's channel is wider (release 3.1).
    edges = sorted((boxes[name][0], boxes[name][2], PINS_WEST.get(placed.components[name]["orient"]))
                   for name in south_macros)
    gaps = [(right[0] - left[1], left[1], right[0]) for left, right in zip(edges, edges[1:])
            if not own_channel or (left[2] is True and right[2] is False)]
    if gaps:
        _, gap_left, gap_right = max(gaps)
        inside = [name for name in port_order(signal_pins, SOUTH) if gap_left <= centers[name][1] <= gap_right]
        report.check(len(inside) == len(port_order(signal_pins, SOUTH)), "south pins within the strip's gap (%.1f to %.1f um)" % (
            gap_left / units, gap_right / units))
        if compact:
            # Release 2.0 keeps the pin channel of a macro whose pin edge faces the gap free of the pins
            channel = float(settings["pin_channel"]) * units
            for name in south_macros:
                west_pins = PINS_WEST.get(placed.components[name]["orient"])
                if boxes[name][2] == gap_left and west_pins is False:
                    gap_left += channel
                if boxes[name][0] == gap_right and west_pins:
                    gap_right -= channel
            inside = [name for name in port_order(signal_pins, SOUTH) if gap_left <= centers[name][1] <= gap_right]
            report.check(len(inside) == len(port_order(signal_pins, SOUTH)),
                         "south pins clear of the pin channels (%.1f to %.1f um), %d outside" % (
                             gap_left / units, gap_right / units, len(port_order(signal_pins, SOUTH)) - len(inside)))


def clock_root(net, design, drivers, lef, memo):
    if net in memo:
        return memo[net]
    memo[net] = None
    for component, pin in design.nets.get(net, []):
        if component == "PIN":
            memo[net] = pin
            return pin
    driver = drivers.get(net)
    if driver is None:
        return None
    component, _ = driver
    master = design.components[component]["master"]
    if master.startswith("ICG"):
        source = "CLK"
    else:
        inputs = [pin for pin, info in lef.macros[master]["pins"].items()
                  if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]
        if len(inputs) != 1:
            return None
        source = inputs[0]
    net_in = design.pin_net.get((component, source))
    memo[net] = clock_root(net_in, design, drivers, lef, memo) if net_in else None
    return memo[net]


def check_scan(report, placed, lef, settings, chains_file):
    placed.pin_net = {}
    drivers = {}
    loads = {}
    for net, connections in placed.nets.items():
        for component, pin in connections:
            placed.pin_net[(component, pin)] = net
            if component == "PIN":
                if placed.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            info = lef.macros[placed.components[component]["master"]]["pins"].get(pin, {})
            if info.get("direction") == "OUTPUT":
                drivers[net] = (component, pin)
            else:
                loads.setdefault(net, []).append((component, pin))

    def master(component):
        return placed.components[component]["master"]

    # Spare flops stand apart: off the clock tree and off the chains, with the clock pin tied low
    every_flop = [name for name in placed.components if re.match(r"^(DFF|SDF)", master(name))]
    spare_flops = [name for name in every_flop if re.match(r"^spare_\d+_flop$", name)]

    def clock_driver(name):
        return drivers.get(placed.pin_net.get((name, "CLK")), ("PIN", ""))[0]

    tied = [name for name in spare_flops if clock_driver(name) != "PIN" and master(clock_driver(name)).startswith("TIELO")]
    report.check(len(tied) == len(spare_flops), "every spare flop has its clock tied low (%d of %d)" % (
        len(tied), len(spare_flops)))
    flops = [name for name in every_flop if name not in spare_flops]
    scan_flops = {name for name in flops if master(name).startswith("SDF")}
    patterns = settings["reset_sync_patterns"].split()
    plain_flops = [name for name in flops if name not in scan_flops]
    unswapped = [name for name in plain_flops if not any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in patterns)]
    report.check(not unswapped, "every register but the reset synchronizers' is a scan flop (%d kept, %d not swapped)" % (
        len(plain_flops) - len(unswapped), len(unswapped)))

    memo = {}
    domain = {}
    for name in flops + [name for name in placed.components if master(name).startswith("DLL")]:
        net = placed.pin_net.get((name, "CLK"))
        domain[name] = clock_root(net, placed, drivers, lef, memo) if net else None
    report.check(all(domain[name] for name in flops), "every register's clock traces to a port")

    # Crossing endpoints, as in the flow
    sequential = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
    crossing = set()
    frontier = []
    for name in flops:
        for pin in ("Q", "QN"):
            net = placed.pin_net.get((name, pin))
            if net:
                frontier.append((net, domain[name]))
    reached = set()
    while frontier:
        following = []
        for net, source in frontier:
            if (net, source) in reached:
                continue
            reached.add((net, source))
            for component, pin in loads.get(net, []):
                if component == "PIN":
                    continue
                cell = master(component)
                macro = lef.macros[cell]
                if sequential.match(cell) or (macro["class"] or "").startswith("BLOCK"):
                    if pin == "D" and component in domain and domain[component] != source:
                        crossing.add(component)
                    continue
                for out, info in macro["pins"].items():
                    if info["direction"] == "OUTPUT":
                        net_out = placed.pin_net.get((component, out))
                        if net_out:
                            following.append((net_out, source))
        frontier = following

    # Chains from the netlist
    def next_element(net):
        """The chain element or scan output fed by net, through buffers and inverters."""
        queue = [(net, 0)]
        found = []
        for net_here, depth in queue:
            for component, pin in loads.get(net_here, []):
                if component == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif component != "PIN" and pin == "SI" and component in scan_flops:
                    found.append((component, "flop"))
                elif component != "PIN" and pin == "D" and master(component).startswith("DLL") and \
                        plain(component).startswith("scan_lockup"):
                    found.append((component, "latch"))
                elif component != "PIN" and re.match(r"^(BUF|INV|HB)", master(component)) and depth < 6:
                    out = placed.pin_net.get((component, "Y"))
                    if out:
                        queue.append((out, depth + 1))
        return found

    count = int(settings["scan_chains"])
    walked = []
    on_chain = set()
    for chain in range(count):
        port = "scan_in[%d]" % chain
        net = next((net for net, connections in placed.nets.items() if ("PIN", port) in connections), None)
        elements = []
        ending = None
        while net is not None and len(elements) <= len(scan_flops) + 10:
            found = next_element(net)
            if len(found) != 1:
                break
            component, kind = found[0]
            if component == "PIN":
                ending = kind
                break
            elements.append((component, kind))
            net = placed.pin_net.get((component, "QN" if kind == "flop" else "Q"))
        ok = ending == "scan_out[%d]" % chain and elements
        report.check(bool(ok), "chain %d runs from %s to scan_out[%d] (%d flops, %d lockup latches)" % (
            chain, port, chain, sum(kind == "flop" for _, kind in elements), sum(kind == "latch" for _, kind in elements)))
        walked.append(elements)
        on_chain.update(name for name, kind in elements if kind == "flop")

        mixed = []
        last_flop = None
        latch_clock = None
        for name, kind in elements:
            if kind == "latch":
                latch_clock = domain.get(name)
                continue
            if last_flop and domain[name] != domain[last_flop] and latch_clock != domain[last_flop]:
                mixed.append((last_flop, name))
            last_flop = name
            latch_clock = None
        report.check(not mixed, "chain %d changes clock only through a lockup latch on the launching clock" % chain)
        if elements:
            report.check(elements[-1][0] not in crossing, "chain %d does not end on a register that captures a crossing" % chain)

    report.check(on_chain == scan_flops, "every scan flop is on one chain (%d of %d)" % (len(on_chain), len(scan_flops)))

    # The chain file names the same order
    if chains_file:
        listed = {}
        with open(chains_file) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] != "chain":
                    listed.setdefault(int(words[0]), []).append(words[2])
        same = all([plain(name) for name, _ in walked[chain]] == listed.get(chain, []) for chain in range(count))
        report.check(same and len(listed) == count, "the chain file lists the chains in their order")


def check_layers(report, placed, settings):
    top_signal = int(settings["signal_layers"].split("-")[1][1:])
    top_clock = int(settings["clock_layers"].split("-")[1][1:])
    report.check(top_signal <= 7 and top_clock <= 7, "signals and clocks route on M7 and below (%s, %s)" % (
        settings["signal_layers"], settings["clock_layers"]))
    high = {net for net, layer, *_ in placed.wiring if layer in ("M8", "M9", "V7", "V8") and net not in placed.special}
    report.check(not high, "no signal wire on M8 or M9 (%d nets)" % len(high))
    supply = all(placed.pins.get(name, {}).get("use") in ("POWER", "GROUND") or name not in placed.pins
                 for name in placed.special)
    report.check(supply, "special nets are supplies only")
    pins_high = [name for name in placed.pins if placed.pins[name]["use"] not in ("POWER", "GROUND") and
                 any(shape[0] in ("M7", "M8", "M9") for shape in placed.pin_shapes(name))]
    report.check(not pins_high, "no signal pin on M7 or above")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan", help="DEF of the floorplan stage")
    parser.add_argument("placed", help="DEF of the placed design")
    parser.add_argument("--chains", help="chain order file of the scan stage")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's)")
    parser.add_argument("--frozen-outline", action="store_true",
                        help="the layout keeps the outline frozen with release 1.0 whatever its netlist's size")
    parser.add_argument("--compact", metavar="RELEASE",
                        help="the release whose own outline, sized at compact_utilization, the layout keeps")
    parser.add_argument("--queue-macro", help="master of the queue macro, fakeregfile_64x64 in releases 3.0 and 3.1")
    arguments = parser.parse_args()

    settings = defparse.read_settings(arguments.settings)
    lef = defparse.Lef(arguments.lef or defparse.kit_lefs())
    defparse.Def.lef = lef
    floorplan = defparse.Def(arguments.floorplan, want_wiring=False)
    placed = defparse.Def(arguments.placed)

    report = Report()
    check_outline(report, floorplan, placed, lef, settings, arguments.frozen_outline, arguments.compact)
    boxes, south = check_macros(report, placed, lef, settings, arguments.compact, arguments.queue_macro)
    check_pins(report, placed, lef, settings, boxes, south, arguments.compact,
               arguments.queue_macro == "fakeregfile_64x64")
    check_scan(report, placed, lef, settings, arguments.chains)
    check_layers(report, placed, settings)
    if report.failures:
        print("FAIL: %d floorplan or scan targets missed" % report.failures)
        return 1
    print("PASS: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
