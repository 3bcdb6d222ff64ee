#!/usr/bin/env python3
"""Route layer check of a routed DEF"""
import re
import sys

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_FORBIDDEN = {"TopMetal2", "TopVia2"}
TECH_SIGNAL_VIA = re.compile(r"^Via[1-4]_")


def main(path):
    print(f"route layers of {path}")
    section = None
    net = None
    counts = {}
    faults = []
    routed_nets = set()
    via_layers = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            # Note the layers of each generated via
            if words[0] == "-" and "+ LAYERS" in line:
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                if layers:
                    via_layers[words[1]] = set(layers.groups())
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                net = words[1]
            # Name the layer after each ROUTED or NEW keyword
            for match in re.finditer(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", line):
                layer = match.group(1)
                counts[(section, layer)] = counts.get((section, layer), 0) + 1
                if section == "NETS":
                    routed_nets.add(net)
                    if layer not in SIGNAL_LAYERS:
                        faults.append(f"signal net {net} has wire on {layer}")
                elif layer in SUPPLY_FORBIDDEN:
                    faults.append(f"supply net {net} has wire on {layer}")
            # Check the vias after each point
            for match in re.finditer(r"\)\s+([A-Za-z]\w*)", line):
                via = match.group(1)
                if via in ("RECT", "MASK", "VIRTUAL", "NEW"):
                    continue
                layers = via_layers.get(via)
                if section == "NETS":
                    if layers is None and not TECH_SIGNAL_VIA.match(via):
                        faults.append(f"signal net {net} has via {via} of unknown layers")
                    elif layers is not None and not layers <= SIGNAL_LAYERS | {"Via1", "Via2", "Via3", "Via4"}:
                        faults.append(f"signal net {net} has via {via} on {sorted(layers)}")
                elif layers is not None and layers & SUPPLY_FORBIDDEN:
                    faults.append(f"supply net {net} has via {via} to TopMetal2")
    if section is not None:
        faults.append(f"{section} section does not end")
    for (section, layer), count in sorted(counts.items()):
        print(f"{section:12s} {layer:10s} {count} segments")
    print(f"{len(routed_nets)} signal nets carry wires")
    if not routed_nets:
        faults.append("no routed signal net")
    for fault in faults[:50]:
        print("FAIL:", fault)
    print("check_route_layers:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
