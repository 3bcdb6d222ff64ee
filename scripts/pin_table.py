#!/usr/bin/env python3
"""Signal pins of a DEF: write them as a table, or compare two DEFs pin by pin.

  pin_table.py table DEF CSV [LABEL]  write every signal pin's name, layer and box (um) to CSV
  pin_table.py compare DEF REF   every signal pin of DEF has REF's layer and box, and the two
                                 DEFs have the same signal pins, the same die and the same macros
                                 at the same places

flow/pins_a0.csv is written by the first form from A0's routed DEF; a speed grade's floorplan
places its pins from it. The second form checks a grade's DEF against A0's. Supply pins (USE
POWER or GROUND, the grid's straps) are left out of both. Any pin that the parser can't read
fails the run.
"""
import csv
import re
import sys


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ([^;]*);", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit("pin_table: FAIL: %s has no UNITS, DIEAREA or PINS section" % path)
    scale = float(units.group(1))
    pins = {}
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        sys.exit("pin_table: FAIL: %s declares %s pins and lists %d" % (path, section.group(1), len(entries)))
    for entry in entries:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if len(layers) != 1 or len(place) != 1 or place[0][2] != "N":
            sys.exit("pin_table: FAIL: %s: pin %s is not one shape placed with orientation N" % (path, name))
        layer, x0, y0, x1, y1 = layers[0]
        px, py = int(place[0][0]), int(place[0][1])
        box = tuple((v + o) / scale for v, o in ((int(x0), px), (int(y0), py), (int(x1), px), (int(y1), py)))
        pins[name] = (layer, box)
    macros = dict((m[0], m[1:]) for m in re.findall(
        r"^\s*- (\S+) (RM_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M))
    return die.group(1).split(), pins, macros


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in ("table", "compare") or (sys.argv[1] == "compare" and len(sys.argv) != 4):
        sys.exit(__doc__)
    if sys.argv[1] == "table":
        _, pins, _ = read_def(sys.argv[2])
        with open(sys.argv[3], "w", newline="") as f:
            label = sys.argv[4] if len(sys.argv) == 5 else sys.argv[2].split("/")[-1]
            f.write("# Signal pins of %s, written by scripts/pin_table.py\n" % label)
            out = csv.writer(f)
            out.writerow(["pin", "layer", "x0_um", "y0_um", "x1_um", "y1_um"])
            for name in sorted(pins):
                layer, box = pins[name]
                out.writerow([name, layer] + ["%.3f" % v for v in box])
        print("pin_table: wrote %d signal pins to %s" % (len(pins), sys.argv[3]))
        return
    die, pins, macros = read_def(sys.argv[2])
    ref_die, ref, ref_macros = read_def(sys.argv[3])
    faults = []
    if die != ref_die:
        faults.append("die %s, reference %s" % (" ".join(die), " ".join(ref_die)))
    if not ref_macros:
        faults.append("the reference has no macros")
    for name in sorted(set(macros) | set(ref_macros)):
        if macros.get(name) != ref_macros.get(name):
            faults.append("macro %s: %s, reference %s" % (name, macros.get(name), ref_macros.get(name)))
    for name in sorted(set(pins) | set(ref)):
        if name not in pins:
            faults.append("%s: missing" % name)
        elif name not in ref:
            faults.append("%s: not in the reference" % name)
        elif pins[name] != ref[name]:
            faults.append("%s: %s %s, reference %s %s" % (name, pins[name][0], pins[name][1], ref[name][0], ref[name][1]))
    for fault in faults[:20]:
        print("FAIL: " + fault)
    if faults:
        print("pin_table: FAIL: %d differences from %s" % (len(faults), sys.argv[3]))
        sys.exit(1)
    print("pin_table: PASS: %d signal pins (layer and box), %d macros (master, place and orientation) and the die equal to %s"
          % (len(pins), len(macros), sys.argv[3]))


if __name__ == "__main__":
    main()
