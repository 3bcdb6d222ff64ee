#!/usr/bin/env python3
"""Check a speed grade's constraints and design file against A0's.

Usage: check_grade_views.py GRADE [ROOT] [--compare-only]
       check_grade_views.py GRADE --design A0_REV_JSON GRADE_REV_JSON [--compare-only]

ROOT (default .) holds constraints/GRADE/*.sdc and design_GRADE.json. The grade's func, shift,
common and flow constraints may differ from A0's only in what follows from the period: the
clk_core period, the one-period set_max_delay, the quarter-period scan budgets and the paths of
sourced files; the flow constraints may end in the planned clock schedule, whose only figures are
the schedule's settings. The design file may differ only in the first clock's period and target
and in the constraint files that it names. The period and the schedule are read from
flow/settings.tcl. Unless --compare-only is given, the files must also equal what
scripts/grade_views.py writes now.

The second form checks the design file of one of the grade's revisions against the A0
revision's, value by value. Besides the two items above, the only difference allowed is in the
strings that begin with A0_REV_JSON's folder and a slash, which must begin with GRADE_REV_JSON's
folder instead. Folders are taken relative to the working copy. Unless --compare-only is given,
the file must also equal what scripts/grade_views.py --design writes now.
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


def folder(path):
    return os.path.relpath(os.path.dirname(os.path.abspath(path)))


def strings(value):
    if isinstance(value, dict):
        value = list(value.values())
    if isinstance(value, list):
        return [text for item in value for text in strings(item)]
    return [value] if isinstance(value, str) else []


def show(value):
    return json.dumps(value)


def compare_revision(grade, base_path, path, period):
    for name in (base_path, path):
        if not os.path.isfile(name):
            fail("no %s" % name)
            return False
    old, new = folder(base_path), folder(path)
    if new == old or new.startswith(old + "/"):
        fail("%s lies in the folder of %s, %s" % (path, base_path, old))
        return False
    base = json.load(open(base_path))
    design = json.load(open(path))
    if (base.get("clocks") or [{}])[0].get("port") != "clk_core":
        fail("%s: the first clock is not clk_core" % base_path)
    moved = [text for text in strings(base) if text.startswith(old + "/")]
    if not moved:
        fail("%s: no path begins with %s/" % (base_path, old))

    def member(where, key):
        return "%s.%s" % (where, key) if where else key

    # what the grade's revision must hold in place of one value of A0's
    def expected(value, where):
        if isinstance(value, dict):
            return {key: expected(item, member(where, key)) for key, item in value.items()}
        if isinstance(value, list):
            return [expected(item, "%s[%d]" % (where, index)) for index, item in enumerate(value)]
        if where in ("clocks[0].period_ns", "clocks[0].target_ns"):
            return period
        if isinstance(value, str) and re.fullmatch(r"flow\.sdc\[\d+\]", where):
            m = re.fullmatch(r"constraints/(\w+\.sdc)", value)
            return "constraints/%s/%s" % (grade, m.group(1)) if m else value
        if isinstance(value, str) and value.startswith(old + "/"):
            return new + value[len(old):]
        return value

    def number(value):
        return isinstance(value, (int, float)) and not isinstance(value, bool)

    def walk(a, b, where):
        if isinstance(a, dict) and isinstance(b, dict):
            for key in a:
                if key not in b:
                    fail("%s: %s is missing (%s in A0's revision)" % (path, member(where, key), show(a[key])))
                else:
                    walk(a[key], b[key], member(where, key))
            for key in b:
                if key not in a:
                    fail("%s: %s is added (%s)" % (path, member(where, key), show(b[key])))
            return
        if isinstance(a, list) and isinstance(b, list):
            if len(a) == len(b):
                for index in range(len(a)):
                    walk(a[index], b[index], "%s[%d]" % (where, index))
                return
            # match the items first, so that one missing item reads as one difference
            want = [json.dumps(item, sort_keys=True) for item in expected(a, where)]
            have = [json.dumps(item, sort_keys=True) for item in b]
            matcher = difflib.SequenceMatcher(None, want, have, autojunk=False)
            for op, i0, i1, j0, j1 in matcher.get_opcodes():
                if op == "equal":
                    continue
                if op == "replace" and i1 - i0 == j1 - j0:
                    for i, j in zip(range(i0, i1), range(j0, j1)):
                        walk(a[i], b[j], "%s[%d]" % (where, i))
                    continue
                for i in range(i0, i1):
                    fail("%s: %s[%d] is missing (%s in A0's revision)" % (path, where, i, show(a[i])))
                for j in range(j0, j1):
                    fail("%s: %s[%d] is added (%s)" % (path, where, j, show(b[j])))
            return
        want = expected(a, where)
        if isinstance(b, str) and (b == old or b.startswith(old + "/")):
            fail("%s: %s still points into %s: %s" % (path, where, old, show(b)))
        elif number(want) and number(b):
            if abs(want - b) > 1e-9:
                fail("%s: %s is %s, not %s" % (path, where, show(b), show(want)))
        elif want != b or type(want) is not type(b):
            fail("%s: %s is %s, not %s" % (path, where, show(b), show(want)))

    count = len(failures)
    walk(base, design, "")
    if len(failures) == count:
        print("%s: equal to %s but for clk_core at %s ns, the grade's constraints and %d paths moved from %s/ to %s/"
              % (path, base_path, period, len(moved), old, new))
    return True


def fresh_revision(grade, base_path, path):
    # The generator takes the new folder from its output's, so the fresh copy is written beside the
    # checked file under a hidden name and removed again.
    handle, fresh = tempfile.mkstemp(prefix=".fresh_", suffix=".json", dir=os.path.dirname(os.path.abspath(path)))
    os.close(handle)
    try:
        out = subprocess.run([sys.executable, "scripts/grade_views.py", grade, "--design", base_path, fresh],
                             capture_output=True, text=True)
        if out.returncode != 0:
            fail("scripts/grade_views.py: %s" % (out.stdout + out.stderr).strip())
        elif open(fresh).read() != open(path).read():
            fail("%s is not what scripts/grade_views.py --design writes now" % path)
        else:
            print("check_grade_views: %s equals a fresh run of scripts/grade_views.py --design" % path)
    finally:
        os.remove(fresh)


def main():
    args = [a for a in sys.argv[1:] if a != "--compare-only"]
    compare_only = "--compare-only" in sys.argv
    design = len(args) == 4 and args[1] == "--design"
    if not design and (not args or len(args) > 2 or any(a.startswith("--") for a in args)):
        sys.exit(__doc__)
    grade = args[0]
    base_period = float(setting("base", "$core_period_ns"))
    period = float(setting(grade, "$core_period_ns"))

    # one revision's design file
    if design:
        base_path, path = args[2], args[3]
        print("check_grade_views: grade %s, %s against %s with clk_core at %s ns" % (grade, path, base_path, period))
        if compare_revision(grade, base_path, path, period) and not compare_only:
            fresh_revision(grade, base_path, path)
        if failures:
            print("check_grade_views: FAIL: %d findings in %s" % (len(failures), path))
            sys.exit(1)
        print("check_grade_views: PASS: %s" % path)
        return

    root = args[1] if len(args) == 2 else "."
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
