#!/usr/bin/env python3
# Sign-off's power figures of a layout

import argparse
import hashlib
import json
import os
import sys

FIGURES = [
    ("power_mw", "total"),
    ("macro_power_mw", "SRAMs"),
    (None, "without the SRAMs (power_mw - macro_power_mw)"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "sequential cells"),
    ("combinational_power_mw", "combinational cells"),
]


def fail(message):
    print("signoff_power: FAIL: %s" % message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="sign-off's report.json")
    parser.add_argument("def_file", help="the routed DEF that the figures must belong to")
    parser.add_argument("output")
    args = parser.parse_args()

    # Read the run
    try:
        with open(args.report) as stream:
            report = json.load(stream)
        figures = report["figures"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail("%s: %s" % (args.report, error))
    missing = [key for key, _ in FIGURES if key and not isinstance(figures.get(key), (int, float))]
    if missing:
        fail("%s has no figure %s" % (args.report, ", ".join(missing)))

    # Check that the run read this layout
    try:
        with open(args.def_file, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()
    except OSError as error:
        fail("cannot read %s: %s" % (args.def_file, error))
    layouts = {path: value for path, value in inputs.items() if path.endswith(".def")}
    if len(layouts) != 1:
        fail("%s names %d DEF inputs, not one" % (args.report, len(layouts)))
    (path, value), = layouts.items()
    if value != digest:
        fail("sign-off read %s with hash %s, but %s has %s" % (path, value[:16], args.def_file, digest[:16]))

    # Write the figures
    lines = ["Sign-off power of %s" % report.get("name", "?"),
             "",
             "run      %s (verdict %s)" % (os.path.dirname(os.path.abspath(args.report)), report.get("verdict", "?")),
             "layout   %s, the DEF that sign-off read (sha256 %s)" % (args.def_file, digest[:16]),
             "corner   typical, the specification's workload",
             "",
             "%-46s %10s" % ("figure", "mW")]
    for key, label in FIGURES:
        value = figures[key] if key else figures["power_mw"] - figures["macro_power_mw"]
        lines.append("%-46s %10.3f" % (label, value))
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
