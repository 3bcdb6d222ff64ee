#!/usr/bin/env python3
"""Run the grade check on edited copies of a grade's files; every copy must be refused.

Usage: grade_views_cases.py GRADE CASES OUT_DIR
"""
import os
import shutil
import subprocess
import sys


def main():
    grade, cases, out_dir = sys.argv[1:4]
    files = ["constraints/%s/%s.sdc" % (grade, n) for n in ("common", "func", "shift", "flow")] + ["design_%s.json" % grade]
    wrong = 0
    count = 0
    for number, line in enumerate(open(cases), 1):
        if not line.strip() or line.startswith("#"):
            continue
        path, old, new, mode = [field.strip() for field in line.rstrip("\n").split("|")]
        count += 1
        root = os.path.join(out_dir, "case_%d" % number)
        shutil.rmtree(root, ignore_errors=True)
        for name in files:
            os.makedirs(os.path.dirname(os.path.join(root, name)) or root, exist_ok=True)
            shutil.copy(name, os.path.join(root, name))
        text = open(os.path.join(root, path)).read()
        if text.count(old) != 1:
            print("WRONG: case %d: '%s' is not in %s exactly once" % (number, old, path))
            wrong += 1
            continue
        open(os.path.join(root, path), "w").write(text.replace(old, new))
        command = [sys.executable, "scripts/check_grade_views.py", grade, root] + (["--compare-only"] if mode == "compare" else [])
        result = subprocess.run(command, capture_output=True, text=True)
        findings = [l for l in result.stdout.splitlines() if l.startswith("FAIL: ")]
        refused = result.returncode != 0 and findings
        print("case %d, %s, '%s' to '%s': %s" % (number, path, old, new, ("refused: " + findings[0][6:]) if refused else "PASSED"))
        if not refused:
            wrong += 1
    if not count or wrong:
        print("grade_views_cases: FAIL: %d of %d edited copies were not refused" % (wrong, count))
        sys.exit(1)
    print("grade_views_cases: PASS: all %d edited copies refused" % count)


if __name__ == "__main__":
    main()
