#!/usr/bin/env python3
"""Check a speed grade's constraints and design file against A0's.

Usage: check_grade_views.py GRADE [ROOT] [--compare-only]

ROOT (default .) holds constraints/GRADE/*.sdc and design_GRADE.json. The grade's func, shift,
common and flow constraints may differ from A0's only in what follows from the period: the
clk_core period, the one-period set_max_delay, the quarter-period scan budgets and the paths of
sourced files; the flow constraints may end in the planned clock schedule, whose only figures are
the schedule's settings. The design file may differ only in the first clock's period and target
and in the constraint files that it names. The period and the schedule are read from
flow/settings.tcl. Unless --compare-only is given, the files must also equal what
scripts/grade_views.py writes now.
"""
import difflib
import json
import os
import re
import subprocess
import sys
import tempfile

NAMES = ["common", "func", "shift", "flow"]
failures = []


def fail(text):
    failures.append(text)
    print("FAIL: " + text)


def setting(grade, expression):
    script = "source flow/settings.tcl\nputs [expr {%s}]\n" % expression
    out = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                         env=dict(os.environ, GRADE=grade, OUTLINE="a0"))
    if out.returncode != 0:
        sys.exit("check_grade_views: FAIL: reading %s of grade %s: %s" % (expression, grade, out.stderr.strip()))
    return out.stdout.strip()


def same_value(a, b):
    try:
        return abs(float(a) - float(b)) < 1e-9
    except ValueError:
        return False


def allowed_pair(line, old, new, grade, base_period, period):
    """Whether one token of A0's line may read differently in the grade's."""
    if same_value(old, base_period) and same_value(new, period):
        return line.startswith("create_clock -name clk_core ") or line.lstrip().startswith("set_max_delay ")
    if same_value(old, round(base_period / 4, 2)) and same_value(new, round(period / 4, 2)):
        return re.match(r"\s*set_(input|output)_delay .* -max ", line) is not None
    m = re.fullmatch(r"constraints/(\w+\.sdc)", old)
    if m and new == "constraints/%s/%s" % (grade, m.group(1)):
        return line.lstrip().startswith("source ")
    return False


def compare_sdc(name, grade, root, base_period, period, latencies):
    base = open("constraints/%s.sdc" % name).read().split("\n")
    path = os.path.join(root, "constraints", grade, name + ".sdc")
    if not os.path.isfile(path):
        fail("no %s" % path)
        return
    lines = open(path).read().split("\n")
    if not lines[0].startswith("# Written by scripts/grade_views.py "):
        fail("%s does not begin with the generator's line" % path)
    else:
        lines = lines[1:]
    changed = 0
    matcher = difflib.SequenceMatcher(None, base, lines, autojunk=False)
    for op, i0, i1, j0, j1 in matcher.get_opcodes():
        if op == "equal":
            continue
        if op == "replace" and i1 - i0 == j1 - j0:
            for old_line, new_line in zip(base[i0:i1], lines[j0:j1]):
                old_tokens, new_tokens = old_line.split(), new_line.split()
                if len(old_tokens) != len(new_tokens):
                    fail("%s: '%s' became '%s'" % (path, old_line.strip(), new_line.strip()))
                    continue
                for old, new in zip(old_tokens, new_tokens):
                    if old != new and not allowed_pair(old_line, old, new, grade, base_period, period):
                        fail("%s: '%s' became '%s' in '%s'" % (path, old, new, new_line.strip()))
                changed += 1
            continue
        if op == "insert" and name == "flow" and i0 >= len(base) - 1:
            check_schedule(path, lines[j0:j1], latencies)
            continue
        fail("%s: %s of A0's lines %d-%d: %s" % (path, op, i0 + 1, i1, " / ".join(l.strip() for l in (lines[j0:j1] or base[i0:i1])[:2])))
    print("%s: %d lines differ from A0's in period-derived values or paths" % (path, changed))


def check_schedule(path, block, latencies):
    text = [l for l in block if l.strip()]
    if not text or not text[0].startswith("# Planned clock schedule"):
        fail("%s: lines added to A0's flow constraints that are not the planned clock schedule" % path)
        return
    commands = {"if", "set", "foreach", "lappend", "set_clock_latency", "unset_clock_latency", "}", "}", "}"}
    figures = []
    for line in text:
        stripped = line.strip()
        if stripped.startswith("#"):
            continue
        word = stripped.split()[0]
        if word not in commands and not word.startswith("}"):
            fail("%s: the schedule block runs '%s'" % (path, word))
        if word == "set_clock_latency":
            figures.append(stripped.split()[1])
    if sorted(float(f) for f in figures) != sorted(float(l) for l in latencies):
        fail("%s: schedule latencies %s, settings %s" % (path, figures, latencies))
    else:
        print("%s: planned clock schedule with latencies %s, as set" % (path, " and ".join(figures)))


def compare_design(grade, root, period):
    path = os.path.join(root, "design_%s.json" % grade)
    if not os.path.isfile(path):
        fail("no %s" % path)
        return
    base = json.load(open("design.json"))
    design = json.load(open(path))
    for key in ("period_ns", "target_ns"):
        if not same_value(design["clocks"][0].get(key), period):
            fail("%s: clocks[0].%s is %s, not %s" % (path, key, design["clocks"][0].get(key), period))
        design["clocks"][0][key] = base["clocks"][0][key]
    want = ["constraints/%s/%s" % (grade, os.path.basename(p)) for p in base["flow"]["sdc"]]
    if design.get("flow", {}).get("sdc") != want:
        fail("%s: flow.sdc is %s, not %s" % (path, design.get("flow", {}).get("sdc"), want))
    design["flow"]["sdc"] = base["flow"]["sdc"]
    if design != base:
        keys = sorted(k for k in set(base) | set(design) if base.get(k) != design.get(k))
        fail("%s differs from design.json in %s" % (path, ", ".join(keys)))
    else:
        print("%s: equal to design.json but for clk_core at %s ns and the grade's constraints" % (path, period))


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    compare_only = "--compare-only" in sys.argv
    if not args or len(args) > 2:
        sys.exit(__doc__)
    grade = args[0]
    root = args[1] if len(args) == 2 else "."
    base_period = float(setting("base", "$core_period_ns"))
    period = float(setting(grade, "$core_period_ns"))
    latencies = setting(grade, "[list $schedule_sram_latency $schedule_combine_latency]").split()
    print("check_grade_views: grade %s, clk_core at %s ns against A0's %s ns" % (grade, period, base_period))
    for name in NAMES:
        compare_sdc(name, grade, root, base_period, period, latencies)
    compare_design(grade, root, period)
    if not compare_only:
        with tempfile.TemporaryDirectory() as fresh:
            out = subprocess.run([sys.executable, "scripts/grade_views.py", grade, fresh], capture_output=True, text=True)
            if out.returncode != 0:
                fail("scripts/grade_views.py: %s" % (out.stdout + out.stderr).strip())
            else:
                for rel in ["constraints/%s/%s.sdc" % (grade, n) for n in NAMES] + ["design_%s.json" % grade]:
                    ours = os.path.join(root, rel)
                    if not os.path.isfile(ours) or open(ours).read() != open(os.path.join(fresh, rel)).read():
                        fail("%s is not what scripts/grade_views.py writes now" % ours)
                print("check_grade_views: the files equal a fresh run of scripts/grade_views.py" if not failures else "")
    if failures:
        print("check_grade_views: FAIL: %d findings" % len(failures))
        sys.exit(1)
    print("check_grade_views: PASS")


if __name__ == "__main__":
    main()
