#!/usr/bin/env python3
# SRAM power from counted accesses

import argparse
import itertools
import json
import math
import os
import re
import sys

CELL = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
PORTS = ("A", "B")
EDGES = ("rise", "fall")
ENABLES = ("MEN", "WEN", "REN")
STATES = ["".join(bits) for bits in itertools.product("01", repeat=3)]
# A counted total and the sum of sign-off's SRAM rows may differ from the figures by rounding alone
SUM_TOLERANCE_MW = 0.005
# The clock-arc part that sign-off's duties give may exceed its internal power by rounding alone
ARC_TOLERANCE_MW = 0.001
COUNT_PREFIX = "harq_tb.dut."
COUNT_SUFFIX = ".sram_access_counter"


class CheckError(Exception):
    pass


def fail(message):
    print("sram_power: FAIL: %s" % message)
    sys.exit(1)


def read_text(path, what):
    if not os.path.isfile(path):
        raise CheckError("%s %s: no such file" % (what, path))
    with open(path, errors="replace") as stream:
        text = stream.read()
    if not text.strip():
        raise CheckError("%s %s: empty file" % (what, path))
    return text


# Liberty groups

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|(?:\[[^\]\n]*\]|[^\s{}();:,"\[])+', re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError("%s: no Liberty token at line %d" % (path, text.count("\n", 0, position) + 1))
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token)
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.simple = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    tokens = tokenize(read_text(path, "Liberty"), path)
    index = 0

    def expect(token):
        nonlocal index
        if index >= len(tokens) or tokens[index] != token:
            found = tokens[index] if index < len(tokens) else "the end"
            raise CheckError("%s: expected '%s', found '%s'" % (path, token, found))
        index += 1

    def body(group):
        nonlocal index
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            index += 1
            if index < len(tokens) and tokens[index] == ":":
                index += 1
                if index >= len(tokens):
                    raise CheckError("%s: attribute %s has no value" % (path, name))
                group.simple[name] = unquote(tokens[index])
                index += 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                continue
            expect("(")
            args = []
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(unquote(tokens[index]))
                index += 1
            expect(")")
            if index < len(tokens) and tokens[index] == "{":
                index += 1
                child = Group(name, args)
                body(child)
                expect("}")
                group.groups.append(child)
            else:
                group.complex.setdefault(name, []).append(args)
                if index < len(tokens) and tokens[index] == ";":
                    index += 1

    root = Group("", [])
    body(root)
    if index != len(tokens):
        raise CheckError("%s: unbalanced '}' near token %d" % (path, index))
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError("%s: %d library groups, not one" % (path, len(libraries)))
    return libraries[0]


# Boolean 'when' expressions, evaluated on states and on sign-off's duties

def parse_when(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!&|^*+()']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError("when '%s': characters that are not Boolean" % text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, term())
        return node

    def term():
        node = factor()
        while True:
            if peek() in ("&", "*"):
                take()
                node = ("and", node, factor())
            elif peek() == "^":
                take()
                node = ("xor", node, factor())
            elif peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z01]", peek())):
                node = ("and", node, factor())
            else:
                return node

    def factor():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if peek() != ")":
                raise CheckError("when '%s': unbalanced parentheses" % text)
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise CheckError("when '%s': cannot read it" % text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = expression()
    if position != len(tokens):
        raise CheckError("when '%s': cannot read it" % text)
    return node


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*[pins_of(child) for child in node[1:]])


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def probability(node, duties):
    # Each pin independent of the others, as the timer prices a 'when'
    kind = node[0]
    if kind == "pin":
        return duties[node[1]]
    if kind == "const":
        return float(node[1])
    if kind == "not":
        return 1.0 - probability(node[1], duties)
    left, right = probability(node[1], duties), probability(node[2], duties)
    if kind == "and":
        return left * right
    if kind == "or":
        return left + right - left * right
    return left * (1.0 - right) + right * (1.0 - left)


def energy_of(group, path, where):
    values = group.complex.get("values")
    if not values or len(values) != 1:
        raise CheckError("%s: %s has no single values attribute" % (path, where))
    numbers = ",".join(values[0]).replace(" ", "").split(",")
    if len(numbers) != 1:
        raise CheckError("%s: %s is a table of %d values, not one energy" % (path, where, len(numbers)))
    try:
        energy = float(numbers[0])
    except ValueError:
        raise CheckError("%s: %s energy '%s' is not a number" % (path, where, numbers[0]))
    if not math.isfinite(energy) or energy < 0:
        raise CheckError("%s: %s energy %s is not a finite energy" % (path, where, numbers[0]))
    return energy


def read_macro(path, cell):
    library = parse_liberty(path)
    units = library.complex.get("capacitive_load_unit")
    if not units or len(units[0]) != 2:
        raise CheckError("%s: no capacitive_load_unit" % path)
    capacitance = {"ff": 1e-15, "pf": 1e-12}.get(units[0][1].lower())
    voltage = re.match(r"^1(m?)V$", library.simple.get("voltage_unit", ""))
    leakage = {"1nw": 1e-9, "1uw": 1e-6, "1pw": 1e-12, "1mw": 1e-3}.get(library.simple.get("leakage_power_unit", "").lower())
    if capacitance is None or voltage is None or leakage is None:
        raise CheckError("%s: units of capacitance, voltage or leakage unknown" % path)
    # Energy unit in pJ: the load unit times the voltage unit squared
    energy_unit_pj = float(units[0][0]) * capacitance * (1e-3 if voltage.group(1) else 1.0) ** 2 / 1e-12
    cells = [group for group in library.find("cell") if group.args == [cell]]
    if len(cells) != 1:
        raise CheckError("%s: no cell %s" % (path, cell))
    macro = cells[0]
    if "cell_leakage_power" not in macro.simple:
        raise CheckError("%s: %s has no cell_leakage_power" % (path, cell))
    try:
        leakage_mw = float(macro.simple["cell_leakage_power"]) * leakage * 1e3
    except ValueError:
        raise CheckError("%s: leakage of %s is not a number" % (path, cell))

    # Clock arcs of each port by the states of its enables
    pins = {}
    stack = list(macro.groups)
    while stack:
        group = stack.pop()
        if group.kind == "pin" and len(group.args) == 1:
            pins[group.args[0]] = group
        stack.extend(group.groups)
    arcs = {}
    for port in PORTS:
        clock = pins.get(port + "_CLK")
        if clock is None:
            raise CheckError("%s: %s has no pin %s_CLK" % (path, cell, port))
        groups = clock.find("internal_power")
        if not groups:
            raise CheckError("%s: %s_CLK has no internal power" % (path, port))
        for number, group in enumerate(groups, 1):
            when_text = group.simple.get("when", "1")
            where = "%s_CLK internal_power %d (when %s)" % (port, number, when_text)
            when = parse_when(when_text)
            strangers = pins_of(when) - {port + "_" + enable for enable in ENABLES}
            if strangers:
                raise CheckError("%s: %s depends on %s, which the count does not see" % (path, where, " ".join(sorted(strangers))))
            states = [state for state in STATES
                      if evaluate(when, {port + "_" + enable: int(bit) for enable, bit in zip(ENABLES, state)})]
            for edge in EDGES:
                priced = group.find(edge + "_power")
                if len(priced) > 1:
                    raise CheckError("%s: %s has %d %s_power groups" % (path, where, len(priced), edge))
                if priced:
                    arcs.setdefault(port, []).append({
                        "edge": edge, "when": when_text, "tree": when, "states": states,
                        "energy_pj": energy_of(priced[0], path, "%s %s_power" % (where, edge)) * energy_unit_pj})
    return arcs, leakage_mw


# Counts of the simulation

COUNT_LINE = re.compile(r"^SRAM_COUNT (\S+) ([AB]) (rise|fall)((?: \S+=\d+)+)\s*$")
END_LINE = re.compile(r"^SRAM_COUNT_END (\S+) ([0-9.eE+-]+)\s*$")


def instance_of(path):
    if not path.startswith(COUNT_PREFIX) or not path.endswith(COUNT_SUFFIX):
        raise CheckError("count of %s lies outside %s*%s" % (path, COUNT_PREFIX, COUNT_SUFFIX))
    return path[len(COUNT_PREFIX):-len(COUNT_SUFFIX)].replace("\\", "").replace(" ", "")


def workload_lines(text, what):
    done = [line.strip() for line in text.splitlines() if line.startswith("DONE ")]
    result = [line.strip() for line in text.splitlines() if line.startswith("RESULT ")]
    if len(done) != 1 or len(result) != 1:
        raise CheckError("%s has %d DONE and %d RESULT lines, not one each" % (what, len(done), len(result)))
    return done[0], result[0]


def read_counts(path):
    text = read_text(path, "count")
    counts = {}
    ends = {}
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("SRAM_COUNT_END"):
            match = END_LINE.match(line)
            if not match:
                raise CheckError("%s:%d: end line not understood" % (path, number))
            ends[instance_of(match.group(1))] = float(match.group(2))
        elif line.startswith("SRAM_COUNT"):
            match = COUNT_LINE.match(line)
            if not match:
                raise CheckError("%s:%d: count line not understood" % (path, number))
            key = (instance_of(match.group(1)), match.group(2), match.group(3))
            if key in counts:
                raise CheckError("%s:%d: %s port %s %s counted twice" % ((path, number) + key))
            states = {}
            for field in match.group(4).split():
                state, value = field.split("=")
                if state in states:
                    raise CheckError("%s:%d: state %s given twice" % (path, number, state))
                states[state] = int(value)
            counts[key] = states
    if not counts:
        raise CheckError("%s: no SRAM_COUNT lines" % path)
    if not ends:
        raise CheckError("%s: no SRAM_COUNT_END line" % path)
    times = sorted(set(ends.values()))
    if len(times) != 1:
        raise CheckError("%s: the counters end at %s ns, not at one time" % (path, ", ".join("%g" % time for time in times)))
    if not times[0] > 0:
        raise CheckError("%s: the workload lasts %g ns" % (path, times[0]))
    if set(ends) != {key[0] for key in counts}:
        raise CheckError("%s: end lines and counts name different instances" % path)
    return counts, times[0], workload_lines(text, "count " + path)


# Sign-off's run

def read_signoff(run_dir, instances, cell):
    report_path = os.path.join(run_dir, "report.json")
    try:
        figures = json.loads(read_text(report_path, "sign-off report"))["figures"]
        power_mw = float(figures["power_mw"])
        macro_mw = float(figures["macro_power_mw"])
        workload_ns = float(figures["workload_ns"])
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError("%s: no figure %s" % (report_path, error))

    table_path = os.path.join(run_dir, "power", "instances.tsv")
    lines = read_text(table_path, "sign-off power table").splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if lines[0].split("\t") != header:
        raise CheckError("%s:1: header is not %s" % (table_path, " ".join(header)))
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CheckError("%s:%d: %d fields, not %d" % (table_path, number, len(fields), len(header)))
        if fields[1] != cell:
            continue
        if fields[0] in rows:
            raise CheckError("%s:%d: %s listed twice" % (table_path, number, fields[0]))
        try:
            rows[fields[0]] = {name: float(value) * 1e3 for name, value in zip(header[2:], fields[2:])}
        except ValueError:
            raise CheckError("%s:%d: a power of %s is not a number" % (table_path, number, fields[0]))
    if set(rows) != set(instances):
        missing = sorted(set(instances) - set(rows)) or sorted(set(rows) - set(instances))
        raise CheckError("%s: SRAM rows and the netlist's macros differ (%s)" % (table_path, " ".join(missing)))
    rows_mw = sum(row["total_w"] for row in rows.values())
    if abs(rows_mw - macro_mw) > SUM_TOLERANCE_MW:
        raise CheckError("%s: SRAM rows add up to %.3f mW, macro_power_mw is %.3f mW" % (table_path, rows_mw, macro_mw))

    activity_path = os.path.join(run_dir, "activity", "activity.tcl")
    wanted = {"%s.%s_%s" % (instance, port, pin): None for instance in instances for port in PORTS
              for pin in ("CLK",) + ENABLES}
    pattern = re.compile(r'^set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}$')
    for line in read_text(activity_path, "sign-off activity").splitlines():
        match = pattern.match(line)
        if match and match.group(1) in wanted:
            try:
                wanted[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise CheckError("%s: activity of %s is not a number" % (activity_path, match.group(1)))
    missing = sorted(name for name, value in wanted.items() if value is None)
    if missing:
        raise CheckError("%s: no activity for %s" % (activity_path, " ".join(missing[:4])))

    run_log = os.path.join(run_dir, "activity", "run.log")
    workload = workload_lines(read_text(run_log, "sign-off workload log"), "sign-off's " + run_log)
    return {"power_mw": power_mw, "macro_mw": macro_mw, "workload_ns": workload_ns, "rows": rows,
            "activity": wanted, "workload": workload}


def netlist_macros(path, cell):
    text = read_text(path, "netlist")
    names = re.findall(r"^\s*%s\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(" % re.escape(cell), text, re.M)
    if not names:
        raise CheckError("%s: no instance of %s" % (path, cell))
    return sorted(name.lstrip("\\") for name in names)


def workload_figures(done, result):
    time = re.match(r"^DONE .* at ([0-9.]+) us$", done)
    beats = re.match(r"^RESULT (\d+) output beats", result)
    if not time or not beats:
        raise CheckError("workload lines not understood: '%s', '%s'" % (done, result))
    return float(time.group(1)), int(beats.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counts", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--name", default="")
    parser.add_argument("--cell", default=CELL)
    arguments = parser.parse_args()

    try:
        print("reading %s" % arguments.liberty)
        arcs, leakage_mw = read_macro(arguments.liberty, arguments.cell)
        print("reading %s" % arguments.netlist)
        instances = netlist_macros(arguments.netlist, arguments.cell)
        print("reading counts %s" % arguments.counts)
        counts, time_ns, workload = read_counts(arguments.counts)

        # Every macro counted, and only those
        counted = {key[0] for key in counts}
        if set(instances) - counted:
            raise CheckError("no count for %s of the netlist" % " ".join(sorted(set(instances) - counted)))
        if counted - set(instances):
            raise CheckError("count of %s, which the netlist does not have" % " ".join(sorted(counted - set(instances))))

        print("reading sign-off's run %s" % arguments.signoff)
        signoff = read_signoff(arguments.signoff, instances, arguments.cell)

        # Workload against sign-off's run
        if workload != signoff["workload"]:
            counted_us, counted_beats = workload_figures(*workload)
            signoff_us, signoff_beats = workload_figures(*signoff["workload"])
            raise CheckError("the count ran another workload than sign-off: %.1f us and %d beats against %.1f us and %d beats"
                             % (counted_us, counted_beats, signoff_us, signoff_beats))

        ports = []
        macros = []
        for instance in instances:
            row = signoff["rows"][instance]
            counted_arcs = signoff_arcs = 0.0
            for port in PORTS:
                priced = {(arc["edge"], state) for arc in arcs[port] for state in arc["states"]}
                for edge in EDGES:
                    states = counts.get((instance, port, edge))
                    if states is None:
                        if any(key[0] == edge for key in priced):
                            raise CheckError("%s port %s: no count of %s edges, which the Liberty prices" % (instance, port, edge))
                        continue
                    for state in STATES:
                        if (edge, state) in priced and state not in states:
                            raise CheckError("%s port %s: the Liberty prices state %s_MEN/WEN/REN=%s on %s edges, the count lacks it"
                                             % (instance, port, port, state, edge))
                    for state, value in states.items():
                        if state == "x":
                            if value:
                                raise CheckError("%s port %s: %d %s edges with an unknown enable" % (instance, port, value, edge))
                        elif (edge, state) not in priced:
                            raise CheckError("%s port %s: the count has state %s on %s edges, the Liberty does not price it"
                                             % (instance, port, state, edge))

                # Power of the port's clock arcs, counted and as sign-off weighs them
                duties = {}
                clock_density, _ = signoff["activity"]["%s.%s_CLK" % (instance, port)]
                for enable in ENABLES:
                    duties[port + "_" + enable] = signoff["activity"]["%s.%s_%s" % (instance, port, enable)][1]
                energy_pj = 0.0
                port_signoff = 0.0
                active_states = set()
                for arc in arcs[port]:
                    edges = sum(counts[(instance, port, arc["edge"])][state] for state in arc["states"])
                    energy_pj += edges * arc["energy_pj"]
                    # The timer takes the mean of the rise and fall energy once a toggle
                    port_signoff += arc["energy_pj"] / 2 * clock_density * probability(arc["tree"], duties) * 1e-9
                    if arc["edge"] == "rise" and arc["energy_pj"] > 0:
                        active_states.update(state for state in arc["states"] if state[0] == "1")
                port_counted = energy_pj / time_ns
                rising = sum(counts[(instance, port, "rise")].values())
                active = sum(counts[(instance, port, "rise")][state] for state in active_states)
                if rising == 0:
                    raise CheckError("%s port %s: no rising edge counted" % (instance, port))
                weight = sum(probability(arc["tree"], duties) for arc in arcs[port]
                             if arc["edge"] == "rise" and arc["energy_pj"] > 0 and set(arc["states"]) <= active_states)
                ports.append({"instance": instance, "port": port, "rising": rising, "active": active,
                              "rate": active / rising, "men": duties[port + "_MEN"], "wen": duties[port + "_WEN"],
                              "ren": duties[port + "_REN"], "weight": weight, "counted_arcs": port_counted,
                              "signoff_arcs": port_signoff})
                counted_arcs += port_counted
                signoff_arcs += port_signoff

            # Sign-off's row less its clock arcs and leakage: the other pins' internal power and the switching
            rest = row["internal_w"] - signoff_arcs + row["switching_w"]
            if row["internal_w"] - signoff_arcs < -ARC_TOLERANCE_MW:
                raise CheckError("%s: sign-off's duties give %.4f mW of clock arcs, more than its internal power %.4f mW"
                                 % (instance, signoff_arcs, row["internal_w"]))
            macros.append({"instance": instance, "counted_arcs": counted_arcs, "signoff_arcs": signoff_arcs,
                           "leakage": leakage_mw, "rest": rest, "counted": counted_arcs + rest + leakage_mw,
                           "signoff": row["total_w"]})
    except CheckError as error:
        fail(error)

    counted_mw = sum(macro["counted"] for macro in macros)
    rows_mw = sum(macro["signoff"] for macro in macros)
    total_mw = signoff["power_mw"] - rows_mw + counted_mw
    done, result = workload

    # Report
    lines = []
    title = "SRAM power by counted accesses" + (" of %s" % arguments.name if arguments.name else "")
    lines += [title, "=" * len(title), ""]
    lines.append("Counts      %s" % arguments.counts)
    lines.append("Netlist     %s (%d macros)" % (arguments.netlist, len(instances)))
    lines.append("Sign-off    %s" % arguments.signoff)
    lines.append("Liberty     %s" % arguments.liberty)
    lines.append("Workload    %s / %s" % (done, result))
    lines.append("            the same lines as sign-off's activity/run.log; %.1f ns counted, sign-off's workload_ns %.1f"
                 % (time_ns, signoff["workload_ns"]))
    lines.append("")
    lines.append("Clock-arc energies, pJ a rising edge by {MEN, WEN, REN}:")
    for port in PORTS:
        energies = {state: 0.0 for state in STATES}
        for arc in arcs[port]:
            if arc["edge"] == "rise":
                for state in arc["states"]:
                    energies[state] += arc["energy_pj"]
        lines.append("  %s_CLK  %s" % (port, "  ".join("%s %.4f" % (state, energies[state]) for state in STATES)))
    lines.append("")
    lines.append("Access rate of each port (active edges over rising edges) and sign-off's duties:")
    lines.append("  %-28s %4s %8s %8s %7s %7s %7s %7s %8s %7s" % ("instance", "port", "rising", "active", "rate",
                                                                   "MEN", "WEN", "REN", "sign-off", "ratio"))
    for port in ports:
        lines.append("  %-28s %4s %8d %8d %7.4f %7.4f %7.4f %7.4f %8.4f %7.2f" % (
            port["instance"], port["port"], port["rising"], port["active"], port["rate"], port["men"], port["wen"],
            port["ren"], port["weight"], port["rate"] / port["weight"] if port["weight"] else float("inf")))
    lines.append("")
    lines.append("Power of each macro, mW:")
    lines.append("  %-28s %9s %9s %9s %9s %9s %9s" % ("instance", "arcs", "leakage", "rest", "counted",
                                                     "sign-off", "its arcs"))
    for macro in macros:
        lines.append("  %-28s %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f" % (
            macro["instance"], macro["counted_arcs"], macro["leakage"], macro["rest"], macro["counted"],
            macro["signoff"], macro["signoff_arcs"]))
    lines.append("  %-28s %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f" % (
        "SRAMs", sum(macro["counted_arcs"] for macro in macros), sum(macro["leakage"] for macro in macros),
        sum(macro["rest"] for macro in macros), counted_mw, rows_mw, sum(macro["signoff_arcs"] for macro in macros)))
    lines.append("")
    lines.append("arcs: counted clock edges by state times the Liberty's energy, over the counted time.")
    lines.append("rest: sign-off's row less its clock arcs and leakage (other pins' internal power and switching).")
    lines.append("its arcs: the same energies weighted by the product of sign-off's enable duties.")
    lines.append("")
    lines.append("Configuration, mW:")
    lines.append("  sign-off power_mw                  %9.3f" % signoff["power_mw"])
    lines.append("  sign-off SRAM rows                 %9.3f" % rows_mw)
    lines.append("  SRAMs counted                      %9.3f" % counted_mw)
    lines.append("  total with the counted SRAMs       %9.3f" % total_mw)
    report = "\n".join(lines) + "\n"

    header = ["instance", "port", "rising_edges", "active_edges", "access_rate", "men_duty", "wen_duty", "ren_duty",
              "signoff_weight", "counted_arcs_mw", "signoff_arcs_mw", "leakage_mw", "rest_mw", "counted_mw",
              "signoff_mw"]
    table = ["\t".join(header)]
    for port in ports:
        table.append("\t".join([port["instance"], port["port"], str(port["rising"]), str(port["active"])]
                               + ["%.6f" % port[name] for name in ("rate", "men", "wen", "ren", "weight",
                                                                   "counted_arcs", "signoff_arcs")]
                               + ["", "", "", ""]))
    for macro in macros:
        table.append("\t".join([macro["instance"], "all", "", "", "", "", "", "", ""]
                               + ["%.6f" % macro[name] for name in ("counted_arcs", "signoff_arcs", "leakage", "rest",
                                                                   "counted", "signoff")]))
    table.append("\t".join(["SRAMs", "all"] + [""] * 11 + ["%.6f" % counted_mw, "%.6f" % rows_mw]))
    table.append("\t".join(["configuration", "all"] + [""] * 11 + ["%.6f" % total_mw, "%.6f" % signoff["power_mw"]]))

    for path, text in ((arguments.report, report), (arguments.table, "\n".join(table) + "\n")):
        if os.path.dirname(path):
            os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as stream:
            stream.write(text)
    print(report, end="")
    print("wrote %s and %s" % (arguments.report, arguments.table))
    print("sram_power: PASS")


if __name__ == "__main__":
    main()
