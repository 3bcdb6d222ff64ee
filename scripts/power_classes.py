#!/usr/bin/env python3
# Power by class of cell

import argparse
import collections
import csv
import json
import math
import os
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = [
    "functional flops", "SRAMs", "clock tree buffers", "SRAM clock buffers", "clock gates", "logic",
    "repair buffers", "port buffers", "hold buffers", "spare flops", "spare gates",
    "tie cells", "scan port cells", "antenna diodes", "fill", "other",
]
REPAIR_KINDS = [("load_slew", "slew"), ("fanout", "fanout"), ("rebuffer", "rebuffer"),
                ("output", "output"), ("max_cap", "max_cap")]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SUM_TOLERANCE_MW = 0.005
# Shares of cycles: a word of enable registers that rarely loads, a net that is idle on the workload
HOLD_SHARE = 0.05
IDLE_SHARE = 0.001


class TableError(Exception):
    pass


def fail(message):
    print("power_classes: FAIL: %s" % message)
    sys.exit(1)


def read_table(path):
    if not os.path.isfile(path):
        raise TableError("%s: no such file" % path)
    rows = []
    seen = set()
    with open(path, newline="") as stream:
        lines = stream.read().splitlines()
    if not lines:
        raise TableError("%s: empty file" % path)
    if lines[0].split("\t") != HEADER:
        raise TableError("%s:1: header is not %s" % (path, " ".join(HEADER)))
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise TableError("%s:%d: %d fields, not %d" % (path, number, len(fields), len(HEADER)))
        instance, cell = fields[0], fields[1]
        if not instance or not cell:
            raise TableError("%s:%d: no instance or cell name" % (path, number))
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise TableError("%s:%d: a power of %s is not a number" % (path, number, instance))
        if not all(math.isfinite(value) for value in values):
            raise TableError("%s:%d: a power of %s is not finite" % (path, number, instance))
        internal, switching, leakage, total = values
        # The timer writes the total as the sum of the three, so a row that differs was edited
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            raise TableError("%s:%d: total of %s is not the sum of its parts" % (path, number, instance))
        if instance in seen:
            raise TableError("%s:%d: instance %s is listed twice" % (path, number, instance))
        seen.add(instance)
        rows.append((instance, cell, internal, switching, leakage, total))
    if not rows:
        raise TableError("%s: no rows under the header" % path)
    return rows


def classify(instance, cell):
    if instance.startswith("FILLER_"):
        return "fill"
    if instance.startswith("ANTENNA_"):
        return "antenna diodes"
    if instance.startswith("spare_"):
        if "_sdf" in cell or "_df" in cell:
            return "spare flops"
        return "tie cells" if "_tie" in cell else "spare gates"
    if "_tie" in cell:
        return "tie cells"
    if instance.startswith("clkbuf_"):
        return "clock tree buffers"
    if instance.startswith("sram_clock_"):
        return "SRAM clock buffers"
    if instance.startswith("hold"):
        return "hold buffers"
    for prefix, _ in REPAIR_KINDS:
        if instance.startswith(prefix):
            return "repair buffers"
    if instance.startswith(("input", "antenna_port_")):
        return "port buffers"
    if instance.startswith(("scan_in", "scan_out")):
        return "scan port cells"
    if cell.startswith("RM_"):
        return "SRAMs"
    if re.match(r"sg13g2_s?l?gcp", cell):
        return "clock gates"
    if re.match(r"sg13g2_(s?dfrbp|sdf|df)", cell):
        return "functional flops"
    if instance.startswith(("u_", "_", "remap")):
        return "logic"
    return "other"


def repair_kind(instance):
    for prefix, kind in REPAIR_KINDS:
        if instance.startswith(prefix):
            return kind
    return None


def read_netlist(path):
    if not os.path.isfile(path):
        raise TableError("%s: no such file" % path)
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise TableError("%s: no cell instances" % path)
    return instances


def read_activity(path):
    if not os.path.isfile(path):
        raise TableError("%s: no such file" % path)
    densities = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            densities[match.group(1).replace("\\", "")] = float(match.group(2))
    if not densities:
        raise TableError("%s: no activity lines" % path)
    return densities


class Netlist:
    def __init__(self, instances):
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))

    def clock_tree(self, root):
        """Buffers and gates under a clock port, each with its level and the gate above it."""
        cells = {}
        sinks = []
        stack = [(root, 0, None)]
        while stack:
            net, level, gate = stack.pop()
            for name, pin in self.loads[net]:
                cell, pins = self.instances[name]
                if cell.startswith(("sg13g2_buf", "sg13g2_inv")) and pin == "A":
                    cells[name] = (level, gate)
                    stack.append((pins.get("X") or pins.get("Y"), level + 1, gate))
                elif re.match(r"sg13g2_s?l?gcp", cell) and pin == "CLK":
                    cells[name] = (level, gate)
                    stack.append((pins["GCLK"], level + 1, name))
                else:
                    sinks.append((name, pin, gate))
        return cells, sinks

    def is_repeater(self, name):
        cell = self.instances[name][0]
        return cell.startswith(("sg13g2_buf", "sg13g2_dlygate")) and (repair_kind(name) or name.startswith("hold"))

    def same_nets(self, net):
        """A net and the nets that repeaters copy it to."""
        nets = {net}
        stack = [net]
        while stack:
            for name, pin in self.loads[stack.pop()]:
                if pin == "A" and self.is_repeater(name):
                    output = self.instances[name][1].get("X")
                    if output and output not in nets:
                        nets.add(output)
                        stack.append(output)
        return nets

    def feeds_back(self, flop, depth=2):
        """Whether the flop's D comes from its own Q within depth gates, repeaters aside."""
        pins = self.instances[flop][1]
        if "D" not in pins or "Q" not in pins:
            return False
        outputs = self.same_nets(pins["Q"])
        seen = set()
        stack = [(pins["D"], 0)]
        while stack:
            net, level = stack.pop()
            if net in outputs:
                return True
            if net in seen:
                continue
            seen.add(net)
            name = self.driver.get(net)
            if name is None:
                continue
            cell, driver_pins = self.instances[name]
            if re.match(r"sg13g2_(s?dfrbp|sdf|df|tie)", cell) or cell.startswith("RM_"):
                continue
            next_level = level if self.is_repeater(name) else level + 1
            if next_level > depth:
                continue
            for pin, input_net in driver_pins.items():
                if pin not in OUTPUT_PINS:
                    stack.append((input_net, next_level))
        return False


def register_group(name):
    """The register's word: its name without the bit and the synthesis suffix."""
    return re.sub(r"\[\d+\]$", "", name.split("$")[0])


def empty():
    return [0, 0.0, 0.0, 0.0, 0.0]


def add(entry, row):
    entry[0] += 1
    for index in range(4):
        entry[index + 1] += row[index + 2] * 1e3


def breakdown(rows, netlist=None, densities=None, frequency=None):
    classes = collections.OrderedDict((name, empty()) for name in CLASSES)
    details = collections.defaultdict(lambda: collections.OrderedDict())
    by_name = {}

    def detail(parent, label, row):
        add(details[parent].setdefault(label, empty()), row)

    # class every row
    for row in rows:
        instance, cell = row[0], row[1]
        name = classify(instance, cell)
        add(classes[name], row)
        by_name[instance] = (name, row)
        if name == "repair buffers":
            detail(name, "%s buffers" % repair_kind(instance), row)
        if name == "hold buffers":
            detail(name, "delay cells" if "dlygate" in cell else "buffers", row)
        if name == "functional flops" and "$_DFFE_" in instance:
            detail(name, "enable registers ($_DFFE_ in the name)", row)

    repair_internal = sum(entry[1] for entry in details["repair buffers"].values())

    notes = []
    if netlist is not None:
        tree_details(netlist, by_name, detail, notes, densities, frequency)
    return classes, details, notes, repair_internal


def tree_details(netlist, by_name, detail, notes, densities, frequency):
    missing = [name for name in by_name if name not in netlist.instances
               and not name.startswith(("FILLER_", "ANTENNA_"))]
    if missing:
        raise TableError("%d instances of the table are not in the netlist, such as %s" % (len(missing), missing[0]))

    roots = [net for net in ("clk_core", "clk_ring") if netlist.loads.get(net)]
    for root in roots:
        cells, sinks = netlist.clock_tree(root)

        # buffers of each tree by level and gating
        for name, (level, gate) in sorted(cells.items()):
            if name not in by_name:
                continue
            kind, row = by_name[name]
            cell = row[1]
            if kind == "clock tree buffers":
                # The tree builder names its leaf buffers so
                leaf = name.startswith("clkbuf_leaf_")
                part = "leaves" if leaf else "upper levels"
                side = "behind clock gates" if gate else "ungated"
                detail(kind, "%s %s, %s" % (root, part, side), row)
                if leaf and not gate:
                    detail(kind, "%s ungated leaves of %s" % (root, cell), row)

        # sinks of each tree
        flops = [name for name, pin, gate in sinks if pin == "CLK"]
        gated = sum(1 for name, pin, gate in sinks if pin == "CLK" and gate)
        srams = [name for name, pin, gate in sinks if netlist.instances[name][0].startswith("RM_")]
        notes.append("%s: %d register clock pins (%d behind clock gates), %d SRAM clock pins, %d buffers, %d gates"
                     % (root, len(flops), gated, len(srams),
                        sum(1 for name in cells if not re.match(r"sg13g2_s?l?gcp", netlist.instances[name][0])),
                        sum(1 for name in cells if re.match(r"sg13g2_s?l?gcp", netlist.instances[name][0]))))
        spares_gated = sum(1 for name, pin, gate in sinks if name.startswith("spare_") and gate)
        if any(name.startswith("spare_") for name in flops):
            notes.append("%s: spare flops behind a clock gate: %d" % (root, spares_gated))

        # enable registers by clock, confirmed by the multiplexer of Q ahead of D
        busiest = collections.defaultdict(float)
        cycles = densities.get(root, 0.0) / 2 if densities is not None else 0.0
        if cycles > 0:
            for name, pin, gate in sinks:
                if "$_DFFE_" in name:
                    share = densities.get(name + ".Q", 0.0) / cycles
                    busiest[register_group(name)] = max(busiest[register_group(name)], share)
        for name, pin, gate in sinks:
            if pin != "CLK" or name not in by_name or by_name[name][0] != "functional flops":
                continue
            row = by_name[name][1]
            enable = "$_DFFE_" in name
            loop = netlist.feeds_back(name)
            if enable:
                detail("functional flops", "enable registers, %s%s" % (root, "" if loop else ", no Q loop found"), row)
                if not loop:
                    notes.append("%s: enable register without a Q loop within two gates: %s" % (root, name))
                if cycles > 0 and busiest[register_group(name)] < HOLD_SHARE:
                    detail("functional flops", "enable registers, %s, words changing in <%d%% of cycles"
                           % (root, HOLD_SHARE * 100), row)
            elif loop:
                detail("functional flops", "registers, %s, Q loop but no $_DFFE_ name" % root, row)
            if not gate and not enable:
                detail("functional flops", "other registers, %s, ungated leaves" % root, row)

    # SRAM clock buffers that reach an SRAM clock pin
    for name, (kind, row) in by_name.items():
        if kind != "SRAM clock buffers":
            continue
        output = netlist.instances[name][1].get("X")
        reach = [load for net in netlist.same_nets(output) for load, _ in netlist.loads[net]
                 if netlist.instances[load][0].startswith("RM_")]
        if not reach and not any(load.startswith("sram_clock_") for load, _ in netlist.loads[output]):
            notes.append("SRAM clock buffer %s reaches no SRAM" % name)

    # repair buffers on nets that hardly switch (scan enable, resets)
    if densities is not None:
        for name, (kind, row) in by_name.items():
            if kind == "repair buffers" and densities.get(name + ".A", 0.0) < IDLE_SHARE * frequency:
                detail(kind, "on nets switching in <%.1f%% of cycles" % (IDLE_SHARE * 100), row)


def clean(entry):
    """Counts and powers rounded for print, without a negative zero."""
    return [entry[0]] + [round(value, 3) + 0.0 for value in entry[1:]]


def format_table(classes, details, title):
    lines = [title, "%-62s %7s %9s %9s %9s %9s" % ("class", "cells", "internal", "switching", "leakage", "total")]
    for name, entry in classes.items():
        if entry[0] == 0 and name == "other":
            continue
        lines.append("%-62s %7d %9.3f %9.3f %9.3f %9.3f" % (name, *clean(entry)))
        for label, sub in sorted(details.get(name, {}).items()):
            lines.append("  %-60s %7d %9.3f %9.3f %9.3f %9.3f" % (label, *clean(sub)))
    return lines


def totals(classes, rows):
    summed = [sum(entry[index] for entry in classes.values()) for index in range(5)]
    table_total = sum(row[5] for row in rows) * 1e3
    return summed, table_total


def check_sum(classes, rows, report):
    summed, table_total = totals(classes, rows)
    problems = []
    print("%-62s %7d %9.3f %9.3f %9.3f %9.3f" % ("sum of classes", *summed))
    print("%-62s %7d %39.3f" % ("table total", len(rows), table_total))
    if summed[0] != len(rows):
        problems.append("the classes hold %d rows of %d" % (summed[0], len(rows)))
    if abs(summed[4] - table_total) > SUM_TOLERANCE_MW:
        problems.append("the classes sum to %.3f mW against the table's %.3f mW" % (summed[4], table_total))
    if report is not None:
        signed = read_report(report)
        print("%-62s %7s %39.3f" % ("sign-off power_mw", "", signed))
        if abs(summed[4] - signed) > SUM_TOLERANCE_MW:
            problems.append("the classes sum to %.3f mW against sign-off's power_mw of %.3f mW" % (summed[4], signed))
    return problems, summed[4] - table_total


def read_report(path):
    if not os.path.isfile(path):
        raise TableError("%s: no such file" % path)
    try:
        figures = json.load(open(path))["figures"]
        return float(figures["power_mw"])
    except (ValueError, KeyError, TypeError):
        raise TableError("%s: no figures.power_mw" % path)


def load(path, netlist_path, activity_path):
    rows = read_table(path)
    print("read %s: %d rows" % (path, len(rows)))
    netlist = densities = frequency = None
    if netlist_path:
        netlist = Netlist(read_netlist(netlist_path))
        print("read %s: %d instances" % (netlist_path, len(netlist.instances)))
    if activity_path:
        densities = read_activity(activity_path)
        # The clock toggles twice a cycle
        frequency = densities.get("clk_core", 0.0) / 2
        if frequency <= 0:
            raise TableError("%s: no activity on clk_core" % activity_path)
        print("read %s: %d pins, clk_core at %.3f MHz" % (activity_path, len(densities), frequency / 1e6))
    return rows, breakdown(rows, netlist, densities, frequency)


def show(arguments):
    rows, (classes, details, notes, repair_internal) = load(arguments.table, arguments.netlist, arguments.activity)
    for line in format_table(classes, details, "power by class of %s (mW)" % arguments.table):
        print(line)
    print("repair buffers: %.3f mW of their own (internal), %.3f mW in the nets they drive and leakage"
          % (repair_internal, classes["repair buffers"][4] - repair_internal))
    for note in notes:
        print(note)
    problems, difference = check_sum(classes, rows, arguments.report)
    if problems:
        fail("; ".join(problems))
    print("power_classes: PASS: %d rows in %d classes, the classes sum to the total within %.3f mW (difference %.4f mW)"
          % (len(rows), sum(1 for entry in classes.values() if entry[0]), SUM_TOLERANCE_MW, abs(difference)))


def compare(arguments):
    netlists = arguments.netlist or [None, None]
    activities = arguments.activity or [None, None]
    if len(netlists) != 2 or len(activities) != 2:
        fail("compare takes two netlists and two activity files, or none")
    results = []
    for path, netlist_path, activity_path in zip(arguments.tables, netlists, activities):
        rows, (classes, details, notes, _) = load(path, netlist_path, activity_path)
        problems, _ = check_sum(classes, rows, None)
        if problems:
            fail("%s: %s" % (path, "; ".join(problems)))
        results.append((classes, details))

    # list classes and sub-rows side by side
    first, second = results
    print("%-62s %7s %9s %7s %9s %9s" % ("class (mW)", "cells", "A", "cells", "B", "B - A"))
    labels = []
    for name in CLASSES:
        labels.append((name, None))
        for label in sorted(set(first[1].get(name, {})) | set(second[1].get(name, {}))):
            labels.append((name, label))
    total = [0.0, 0.0]
    for name, label in labels:
        entries = [(result[0][name] if label is None else result[1].get(name, {}).get(label, empty())) for result in results]
        if all(entry[0] == 0 for entry in entries):
            continue
        text = name if label is None else "  " + label
        print("%-62s %7d %9.3f %7d %9.3f %+9.3f" % (text, entries[0][0], entries[0][4], entries[1][0], entries[1][4],
                                                   round(entries[1][4] - entries[0][4], 3) + 0.0))
        if label is None:
            total = [total[0] + entries[0][4], total[1] + entries[1][4]]
    print("%-62s %7s %9.3f %7s %9.3f %+9.3f" % ("total", "", total[0], "", total[1], total[1] - total[0]))
    print("power_classes: PASS: both tables sum to their totals")


def write_csv(arguments):
    rows, (classes, details, _, _) = load(arguments.table, arguments.netlist, arguments.activity)
    problems, _ = check_sum(classes, rows, arguments.report)
    if problems:
        fail("; ".join(problems))
    with open(arguments.output, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["class", "part of", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
        for name, entry in classes.items():
            if entry[0] == 0:
                continue
            writer.writerow([name, ""] + [entry[0]] + ["%.3f" % value for value in clean(entry)[1:]])
            for label, sub in sorted(details.get(name, {}).items()):
                writer.writerow([label, name] + [sub[0]] + ["%.3f" % value for value in clean(sub)[1:]])
    print("power_classes: PASS: wrote %s" % arguments.output)


def main():
    parser = argparse.ArgumentParser(description="Class the rows of sign-off's per-instance power table.")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("show", help="print the classes of one table")
    table.add_argument("table")
    table.add_argument("--netlist", help="the layout's netlist, for the clock trees and enable registers")
    table.add_argument("--activity", help="sign-off's activity file, for registers and nets that rarely switch")
    table.add_argument("--report", help="sign-off's report.json, whose power_mw the classes must meet too")
    pair = commands.add_parser("compare", help="set the classes of two tables side by side")
    pair.add_argument("tables", nargs=2)
    pair.add_argument("--netlist", nargs=2)
    pair.add_argument("--activity", nargs=2)
    table_csv = commands.add_parser("csv", help="write the classes of one table as CSV")
    table_csv.add_argument("table")
    table_csv.add_argument("output")
    table_csv.add_argument("--netlist")
    table_csv.add_argument("--activity")
    table_csv.add_argument("--report")
    arguments = parser.parse_args()
    try:
        {"show": show, "compare": compare, "csv": write_csv}[arguments.command](arguments)
    except TableError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
