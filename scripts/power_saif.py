#!/usr/bin/env python3
# Workload activity under the layout's names

import re
import sys

NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
USAGE = "usage: power_saif.py SIM.saif SCOPE OUT.saif OUT.tcl"


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# The simulator escapes every special character of a name, the database only brackets.
def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def fail(message):
    print(f"power_saif: FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        sys.exit(USAGE)
    source, scope, saif_path, tcl_path = sys.argv[1:]
    scope_depth = len(scope.split("."))

    duration = None
    timescale_ps = None
    blocks = []
    scopes = []
    slashed = None
    counts = {"cells": 0, "slashed cells": 0, "nets": 0, "slashed nets": 0, "top": 0}

    with open(source) as text, open(saif_path, "w") as saif, open(tcl_path, "w") as tcl:
        for number, line in enumerate(text, 1):
            stripped = line.strip()

            # Header
            if stripped.startswith("(DURATION "):
                duration = int(stripped.split()[1].rstrip(")"))
            elif stripped.startswith("(TIMESCALE "):
                value, unit = stripped[len("(TIMESCALE "):].rstrip(")").split()
                if unit != "ps":
                    fail(f"timescale {value} {unit}, expected ps")
                timescale_ps = int(value)

            # Scopes and blocks
            if stripped.startswith("(INSTANCE "):
                name = stripped.split(None, 1)[1]
                blocks.append("INSTANCE")
                scopes.append(name)
                depth = len(scopes)
                if depth == scope_depth + 1:
                    cell = unescape(name)
                    # The timer's SAIF reader stops at any '/' in a name, escaped or not. The
                    # pins of such cells (those of the saturating adders) go to OUT.tcl instead.
                    if "/" in cell:
                        slashed = cell
                        counts["slashed cells"] += 1
                        continue
                    counts["cells"] += 1
                    saif.write(f"(INSTANCE {layout_name(cell)}\n")
                    continue
                if depth > scope_depth + 1:
                    fail(f"line {number}: a scope below the cell {unescape(scopes[scope_depth])}")
                if unescape(name) != scope.split(".")[depth - 1]:
                    fail(f"line {number}: scope {name} is not on the path {scope}")
                saif.write(line)
                continue
            if stripped.startswith("(NET"):
                blocks.append("NET")
                if slashed is None:
                    saif.write(line)
                continue
            if stripped == ")" and blocks:
                kind = blocks.pop()
                if kind == "INSTANCE":
                    scopes.pop()
                    if slashed is not None and len(scopes) == scope_depth:
                        slashed = None
                        continue
                if slashed is None:
                    saif.write(line)
                continue

            # Nets: pins in a cell scope, ports and wires in the top scope
            match = NET.match(stripped)
            if match:
                if duration is None or timescale_ps is None:
                    fail(f"line {number}: a net before DURATION and TIMESCALE")
                name, t0, t1, tx, tc = match.groups()
                name = unescape(name)
                if len(scopes) == scope_depth:
                    # A top net with a '/' is never a port
                    if "/" in name:
                        continue
                    counts["top"] += 1
                elif slashed is not None:
                    density = int(tc) / (duration * timescale_ps * 1e-3)
                    duty = int(t1) / duration
                    tcl.write(f"pin_activity {{{layout_name(slashed)}/{name}}} {density:.6g} {duty:.6g}\n")
                    counts["slashed nets"] += 1
                    continue
                else:
                    counts["nets"] += 1
                saif.write(f"({name} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))\n")
                continue

            if slashed is None:
                saif.write(line)

    if blocks:
        fail(f"{source} ends inside {len(blocks)} open blocks")
    if counts["cells"] == 0:
        fail(f"no cell under the scope {scope} in {source}")
    print(f"power_saif: {counts['cells']} cells with {counts['nets']} nets to {saif_path}, "
          f"{counts['slashed cells']} cells with {counts['slashed nets']} nets to {tcl_path}, "
          f"{counts['top']} nets of the top scope, {duration * timescale_ps / 1000.0:.1f} ns")


if __name__ == "__main__":
    main()
