#!/usr/bin/env python3
"""Check a revision's design file against its base's.

Usage: check_revision_design.py BASE_DESIGN SOURCE_DIR DESIGN_JSON

The revision must list the base's RTL files in their order, each moved into SOURCE_DIR (the folder
of its patched sources), so that it names the base's own bank wrapper alone, and it must name the
base's macros.
"""
import json
import os
import sys

WRAPPER = "harq_sram_bank.sv"


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit("FAIL: cannot read %s: %s" % (path, error))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_revision_design.py BASE_DESIGN SOURCE_DIR DESIGN_JSON")
    base_path, source_dir, design_path = sys.argv[1:]
    base = load(base_path)
    design = load(design_path)
    source_dir = os.path.normpath(source_dir)
    failures = []

    # Find the base's wrapper
    base_files = base.get("files")
    if not isinstance(base_files, list) or not base_files:
        sys.exit("FAIL: %s lists no files" % base_path)
    base_wrappers = [name for name in base_files if os.path.basename(name) == WRAPPER]
    if len(base_wrappers) != 1:
        sys.exit("FAIL: %s names %d bank wrappers, not one" % (base_path, len(base_wrappers)))
    wanted = os.path.join(source_dir, base_wrappers[0])

    # Check the wrapper that the revision names
    files = design.get("files")
    if not isinstance(files, list) or not all(isinstance(name, str) for name in files):
        sys.exit("FAIL: %s has no list of files" % design_path)
    wrappers = [name for name in files if os.path.basename(name) == WRAPPER]
    if wrappers != [wanted]:
        failures.append("%s names the bank wrapper %s, not %s alone" % (design_path, ", ".join(wrappers) or "nowhere", wanted))

    # Check the rest of the file list, in the base's order
    moved = [os.path.join(source_dir, name) for name in base_files]
    for name in files:
        if os.path.normpath(name) != name or not name.startswith(source_dir + "/"):
            failures.append("%s lies outside %s" % (name, source_dir))
        elif not os.path.isfile(name):
            failures.append("%s names %s, which does not exist" % (design_path, name))
    if files != moved and not failures:
        failures.append("%s lists other files than %s, or in another order" % (design_path, base_path))

    # Check the macros
    if design.get("macros") != base.get("macros"):
        failures.append("%s names the macros %s, not %s" % (design_path, design.get("macros"), base.get("macros")))

    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        print("check_revision_design: %d failure(s) in %s" % (len(failures), design_path))
        sys.exit(1)
    print("check_revision_design: PASS, %s names %s and %s" % (design_path, wanted, ", ".join(base["macros"])))


main()
