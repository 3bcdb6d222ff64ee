#!/usr/bin/env python3
"""Rename the cell of one hand-off view.

  rename_views.py INPUT OUTPUT OLD NEW

The view's kind comes from its name: a netlist (.v), LEF (.lef), Liberty (.lib), SPEF (.spef) or
SDC (.sdc). Each kind names the cell in fixed places, and each of those must hold OLD exactly as
often as listed below, or nothing is written. Every other text is copied as it stands; where OLD
still stands as a whole word after the renaming (outside comments), the view is refused too,
since that would leave a reference to the signed-off cell name.
"""

import re
import sys

# Places that name the cell, by kind: (pattern with OLD, replacement with NEW, count)
PLACES = {
    ".v": [(r"^(module\s+)OLD(\s*\()", r"\g<1>NEW\g<2>", 1)],
    ".lef": [(r"^(MACRO\s+)OLD(\s*)$", r"\g<1>NEW\g<2>", 1),
             (r"^(\s*FOREIGN\s+)OLD(\s)", r"\g<1>NEW\g<2>", 1),
             (r"^(END\s+)OLD(\s*)$", r"\g<1>NEW\g<2>", 1)],
    ".lib": [(r"^(library\s*\(\s*)OLD(_\w+\s*\))", r"\g<1>NEW\g<2>", 1),
             (r"^(\s*cell\s*\(\s*\"?)OLD(\"?\s*\))", r"\g<1>NEW\g<2>", 1)],
    ".spef": [(r"^(\*DESIGN\s+\")OLD(\")", r"\g<1>NEW\g<2>", 1)],
    ".sdc": [(r"^(current_design\s+)OLD(\s*)$", r"\g<1>NEW\g<2>", 1),
             (r"^(#\s*)OLD(\s)", r"\g<1>NEW\g<2>", 1)],
}
COMMENTS = {".v": r"//[^\n]*|/\*.*?\*/", ".lef": r"#[^\n]*", ".lib": r"/\*.*?\*/",
            ".spef": r"//[^\n]*", ".sdc": r"#[^\n]*"}


def main(argv):
    if len(argv) != 5:
        print(__doc__)
        return 2
    source, target, old, new = argv[1:]
    kind = next((suffix for suffix in PLACES if source.endswith(suffix)), None)
    if kind is None:
        print(f"FAIL: {source} is no netlist, LEF, Liberty, SPEF or SDC view")
        return 1
    with open(source) as stream:
        text = stream.read()
    failures = 0
    for pattern, replacement, count in PLACES[kind]:
        pattern = pattern.replace("OLD", re.escape(old))
        text, found = re.subn(pattern, replacement.replace("NEW", new), text, flags=re.M)
        if found != count:
            print(f"FAIL: {source}: '{pattern}' found {found} times, not {count}")
            failures += 1
    plain = re.sub(COMMENTS[kind], "", text, flags=re.S)
    left = len(re.findall(rf"(?<![\w$\\]){re.escape(old)}(?![\w$])", plain))
    if left:
        print(f"FAIL: {source}: {old} stands {left} more times after the renaming")
        failures += 1
    if failures:
        return 1
    with open(target, "w") as stream:
        stream.write(text)
    print(f"rename_views: {target}, {old} -> {new}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
