#!/usr/bin/env python3
"""Self-test of scripts/layout_hash.py on a small layout written here.

  layout_hash_cases.py CASES OUTDIR

Writes a GDS of two structures and a DEF into OUTDIR/reference, hashes them into a list, then for
each case of CASES makes an edited copy under OUTDIR/<case> and runs the check of that list on it.
Each case must give its expected result; the test fails on any case that does not, on an unknown
edit, and on a case file without cases.
"""

import os
import shutil
import struct
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TOOL = os.path.join(HERE, "layout_hash.py")


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def date(year):
    return struct.pack(">12h", year, 1, 2, 3, 4, 5, year, 1, 2, 3, 4, 5)


def ascii_string(text):
    data = text.encode()
    return data + (b"\0" if len(data) % 2 else b"")


def boundary(layer, points):
    xy = b"".join(struct.pack(">ii", x, y) for x, y in points)
    return (record(0x08, 0x00) + record(0x0D, 0x02, struct.pack(">h", layer)) +
            record(0x0E, 0x02, struct.pack(">h", 0)) + record(0x10, 0x03, xy) + record(0x11, 0x00))


def gds(year=2026, point=(1000, 0), name="leaf", layer=8, truncate=False):
    units = bytes.fromhex("3e4189374bc6a7f0") + bytes.fromhex("3944b82fa09b5a54")
    stream = record(0x00, 0x02, struct.pack(">h", 600)) + record(0x01, 0x02, date(year))
    stream += record(0x02, 0x06, ascii_string("LIB")) + record(0x03, 0x05, units)
    square = [(0, 0), point, (1000, 1000), (0, 1000), (0, 0)]
    stream += record(0x05, 0x02, date(year)) + record(0x06, 0x06, ascii_string(name))
    stream += boundary(layer, square) + record(0x07, 0x00)
    stream += record(0x05, 0x02, date(year)) + record(0x06, 0x06, ascii_string("top"))
    stream += record(0x0A, 0x00) + record(0x12, 0x06, ascii_string(name))
    stream += record(0x10, 0x03, struct.pack(">ii", 0, 0)) + record(0x11, 0x00) + record(0x07, 0x00)
    stream += record(0x04, 0x00)
    return stream[:-20] if truncate else stream


def def_text(die=2000):
    return f"VERSION 5.8 ;\nDESIGN top ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( {die} {die} ) ;\nEND DESIGN\n"


def write_layout(folder, edit):
    os.makedirs(os.path.join(folder, "build"), exist_ok=True)
    options = {
        "none": {}, "dates": {"year": 2031}, "coordinate": {"point": (1005, 0)},
        "structure_name": {"name": "leaf2"}, "layer": {"layer": 10}, "truncate": {"truncate": True},
        "missing": {}, "def_byte": {},
    }
    if edit not in options:
        raise SystemExit(f"FAIL: unknown edit {edit}")
    with open(os.path.join(folder, "build", "top.gds"), "wb") as stream:
        stream.write(gds(**options[edit]))
    with open(os.path.join(folder, "build", "top.def"), "w") as stream:
        stream.write(def_text(2001 if edit == "def_byte" else 2000))
    if edit == "missing":
        os.remove(os.path.join(folder, "build", "top.gds"))


def main(cases_file, out):
    shutil.rmtree(out, ignore_errors=True)
    reference = os.path.join(out, "reference")
    write_layout(reference, "none")
    listing = subprocess.run([sys.executable, TOOL, "hash", "build/top.def", "build/top.gds"], cwd=reference,
                             capture_output=True, text=True, check=True).stdout
    list_file = os.path.join(out, "layouts.txt")
    with open(list_file, "w") as stream:
        stream.write(listing)
    wrong = 0
    total = 0
    for line in open(cases_file):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        name, expected, edit = line.split()
        total += 1
        folder = os.path.join(out, name)
        write_layout(folder, edit)
        run = subprocess.run([sys.executable, TOOL, "check", list_file, folder], capture_output=True, text=True)
        result = "PASS" if run.returncode == 0 else "FAIL"
        verdict = "ok" if result == expected else "WRONG"
        wrong += verdict != "ok"
        print(f"case {name}: edit {edit}, expected {expected}, got {result}, {verdict}")
        for report in run.stdout.splitlines():
            if report.startswith("FAIL"):
                print(f"    {report.replace(folder + '/', '')}")
    if total == 0:
        print(f"FAIL: {cases_file} holds no case")
        return 1
    print(f"layout_hash_cases: {'PASS' if wrong == 0 else 'FAIL'}, {total - wrong} of {total} cases as expected")
    return 0 if wrong == 0 else 1


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
