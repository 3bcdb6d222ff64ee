#!/usr/bin/env python3
# Edited copies of a power table

import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TOOL = os.path.join(HERE, "power_classes.py")


def edit(lines, kind, instance):
    header, rows = lines[0], lines[1:]
    if kind in ("empty", "missing"):
        return None
    if kind == "header_only":
        return [header]
    if kind == "header":
        return [header.replace("switching_w", "switching")] + rows
    index = [number for number, row in enumerate(rows) if row.split("\t")[0] == instance]
    if len(index) != 1:
        raise SystemExit("power_classes_cases: FAIL: %s is not in the table exactly once" % instance)
    number = index[0]
    fields = rows[number].split("\t")
    if kind == "truncate":
        rows[number] = "\t".join(fields[:5])
    elif kind == "text":
        rows[number] = "\t".join(fields[:3] + ["high"] + fields[4:])
    elif kind == "duplicate":
        rows.append(rows[number])
    elif kind == "drop":
        del rows[number]
    elif kind == "total":
        rows[number] = "\t".join(fields[:5] + [repr(2 * float(fields[5]))])
    else:
        raise SystemExit("power_classes_cases: FAIL: unknown edit %s" % kind)
    return [header] + rows


def run(table, report):
    result = subprocess.run([sys.executable, TOOL, "show", table, "--report", report], capture_output=True, text=True)
    findings = [line for line in result.stdout.splitlines() if line.startswith("power_classes: FAIL: ")]
    return result.returncode, findings


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: power_classes_cases.py CASES OUT_DIR TABLE REPORT_JSON")
    cases, out_dir, table, report = sys.argv[1:]
    shutil.rmtree(out_dir, ignore_errors=True)
    os.makedirs(out_dir)
    lines = open(table).read().splitlines()

    # check that the unedited copy passes
    copy = os.path.join(out_dir, "unedited.tsv")
    shutil.copy(table, copy)
    status, findings = run(copy, report)
    if status != 0:
        raise SystemExit("power_classes_cases: FAIL: the unedited copy is refused (%s), so the cases show nothing"
                         % (findings[0] if findings else "status %d" % status))
    print("unedited copy %s: passes" % copy)

    # refuse every edited copy
    count = wrong = 0
    for line in open(cases):
        if not line.strip() or line.startswith("#"):
            continue
        name, kind, instance = [field.strip() for field in line.split("|")]
        count += 1
        target = os.path.join(out_dir, name + ".tsv")
        edited = edit(list(lines), kind, instance)
        if kind == "empty":
            open(target, "w").close()
        elif edited is not None:
            with open(target, "w") as stream:
                stream.write("\n".join(edited) + "\n")
        status, findings = run(target, report)
        refused = status == 1 and findings
        print("case %s (%s %s): %s" % (name, kind, instance, findings[0][21:] if refused else "PASSED, status %d" % status))
        if not refused:
            wrong += 1
    if not count or wrong:
        print("power_classes_cases: FAIL: %d of %d edited copies were not refused" % (wrong, count))
        sys.exit(1)
    print("power_classes_cases: PASS: all %d edited copies refused" % count)


if __name__ == "__main__":
    main()
