#!/usr/bin/env python3
"""Run the grade check on edited copies of a grade's files; every copy must be refused.

Usage: grade_views_cases.py GRADE CASES OUT_DIR
       grade_views_cases.py GRADE --design A0_REV_JSON GRADE_REV_JSON CASES OUT_DIR

The first form edits copies of constraints/GRADE/*.sdc and design_GRADE.json. The second edits
copies of the design file of one of the grade's revisions. Each copy is placed in OUT_DIR/case_N
with its paths moved from GRADE_REV_JSON's folder to the copy's, as the generator would have
written it there, because the check takes the folders from the files. In these cases {a0} stands
for A0_REV_JSON's folder and {grade} for the copy's. The unedited copy must pass the full check
first, or the run fails.
"""
import json
import os
import shutil
import subprocess
import sys


def folder(path):
    return os.path.relpath(os.path.dirname(os.path.abspath(path)))


def move(value, old, new):
    if isinstance(value, dict):
        return {key: move(item, old, new) for key, item in value.items()}
    if isinstance(value, list):
        return [move(item, old, new) for item in value]
    if isinstance(value, str) and value.startswith(old + "/"):
        return new + value[len(old):]
    return value


def check(command):
    result = subprocess.run([sys.executable, "scripts/check_grade_views.py"] + command, capture_output=True, text=True)
    findings = [l[6:] for l in result.stdout.splitlines() if l.startswith("FAIL: ")]
    return result.returncode, findings, result.stdout + result.stderr


def place_revision(source, root):
    """Copy a revision's design file into root, its paths moved along."""
    shutil.rmtree(root, ignore_errors=True)
    os.makedirs(root)
    target = os.path.join(root, "design.json")
    design = move(json.load(open(source)), folder(source), folder(target))
    with open(target, "w") as f:
        json.dump(design, f, indent=1)
    return target


def place_views(grade, root):
    shutil.rmtree(root, ignore_errors=True)
    names = ["constraints/%s/%s.sdc" % (grade, n) for n in ("common", "func", "shift", "flow")] + ["design_%s.json" % grade]
    for name in names:
        os.makedirs(os.path.dirname(os.path.join(root, name)) or root, exist_ok=True)
        shutil.copy(name, os.path.join(root, name))


def main():
    args = sys.argv[1:]
    revision = len(args) == 6 and args[1] == "--design"
    if not revision and len(args) != 3:
        sys.exit(__doc__)
    grade = args[0]
    cases, out_dir = args[-2:]

    # the unedited copy of a revision must pass
    if revision:
        base, source = args[2], args[3]
        if not os.path.isfile(base) or not os.path.isfile(source):
            sys.exit("grade_views_cases: FAIL: no %s" % (source if os.path.isfile(base) else base))
        target = place_revision(source, os.path.join(out_dir, "unedited"))
        status, findings, output = check([grade, "--design", base, target])
        if status != 0:
            print(output.rstrip())
            sys.exit("grade_views_cases: FAIL: the unedited copy %s is refused, so the cases show nothing" % target)
        print("unedited copy %s: passes" % target)

    wrong = 0
    count = 0
    for number, line in enumerate(open(cases), 1):
        if not line.strip() or line.startswith("#"):
            continue
        path, old, new, mode = [field.strip() for field in line.rstrip("\n").split("|")]
        count += 1
        root = os.path.join(out_dir, "case_%d" % number)

        # place the copy to be edited
        if revision:
            if path != "design.json":
                print("WRONG: case %d: a revision's cases edit design.json, not %s" % (number, path))
                wrong += 1
                continue
            target = place_revision(source, root)
            old = old.replace("{a0}", folder(base)).replace("{grade}", folder(target))
            new = new.replace("{a0}", folder(base)).replace("{grade}", folder(target))
            command = [grade, "--design", base, target]
        else:
            place_views(grade, root)
            target = os.path.join(root, path)
            command = [grade, root]

        # edit it once
        text = open(target).read()
        if text.count(old) != 1:
            print("WRONG: case %d: '%s' is not in %s exactly once" % (number, old, target))
            wrong += 1
            continue
        open(target, "w").write(text.replace(old, new))

        status, findings, _ = check(command + (["--compare-only"] if mode == "compare" else []))
        refused = status != 0 and findings
        print("case %d, %s, '%s' to '%s': %s" % (number, path, old, new, ("refused: " + findings[0]) if refused else "PASSED"))
        if not refused:
            wrong += 1
    if not count or wrong:
        print("grade_views_cases: FAIL: %d of %d edited copies were not refused" % (wrong, count))
        sys.exit(1)
    print("grade_views_cases: PASS: all %d edited copies refused" % count)


if __name__ == "__main__":
    main()
