#!/usr/bin/env python3
"""Write a speed grade's constraints and design file from A0's.

Usage: grade_views.py GRADE OUT_ROOT
       grade_views.py GRADE --design IN_JSON OUT_JSON

The grade's clk_core period, and the clock schedule that its flow constraints model before the
trees are built, are read from flow/settings.tcl (by tclsh, with GRADE set), and nowhere else.
From constraints/{common,func,shift,flow}.sdc and design.json the first form writes, under
OUT_ROOT:

  constraints/GRADE/{common,func,shift,flow}.sdc
  design_GRADE.json

Only what follows from the period changes: the clk_core period, the one-period set_max_delay on
the crossings (common) and on the resets (func, shift), the scan-port budgets that are a quarter
of the period (func, while the flow leaves the scan controls free), and the paths of the files
that the constraints source. The grade's flow constraints also gain the planned clock schedule,
as ideal-clock latencies that hold only until the trees are built. The design file differs in the
first clock's period and target and in the constraint files that it names.

The second form writes the design file of one of the grade's revisions (ECO1, A1) from the A0
revision's (for example build/eco1/src/design.json to build/g125/eco1/src/design.json). It
differs from IN_JSON in the same two items, and in that every string that begins with IN_JSON's
folder and a slash begins with OUT_JSON's folder instead. Folders are taken relative to the
working copy, as the design files name them. The grade's constraints are the ones that the first
form writes.

Each rule must match at least once, and the written files must contain no trace of A0's period, or
the script fails. A revision's design file must name at least one path in IN_JSON's folder, and
none after the rewrite. scripts/check_grade_views.py compares the output with A0's files on its own.
"""
import json
import os
import re
import subprocess
import sys

SDC_NAMES = ["common", "func", "shift", "flow"]


def settings(grade):
    script = (
        "source flow/settings.tcl\n"
        "puts [list $core_period_ns $grade_schedule "
        "[expr {[info exists schedule_sram_latency] ? $schedule_sram_latency : {}}] "
        "[expr {[info exists schedule_combine_latency] ? $schedule_combine_latency : {}}]]\n"
    )
    env = dict(os.environ, GRADE=grade, OUTLINE="a0")
    out = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env)
    if out.returncode != 0:
        sys.exit("grade_views: FAIL: flow/settings.tcl for grade %s: %s" % (grade, out.stderr.strip()))
    fields = out.stdout.split()
    return float(fields[0]), fields[1] == "1", fields[2:]


def number(value):
    """Write a time as the constraints do: no trailing zeros beyond one decimal."""
    text = "%.3f" % value
    text = text.rstrip("0")
    return text + "0" if text.endswith(".") else text


def quarter(period):
    return number(round(period / 4.0, 2))


def schedule_block(sram_latency, combine_latency):
    return [
        "",
        "# Planned clock schedule of the speed grade, until the trees are built",
        "# Placement and the repair before the tree see the read paths as the tree will leave them: the",
        "# SRAM clock pins earlier than the registers, and the registers behind each bank's combine gate",
        "# later, by the latencies that flow/settings.tcl plans. Synthesis has no cells by these names",
        "# and skips the block. Once the trees are built every clock is propagated, and the latencies are",
        "# taken off again where a session that set them reads these constraints anew.",
        "if {[info exists clock_tree_built] && $clock_tree_built} {",
        "    unset_clock_latency [get_pins -quiet {u_bank_*.u_sram_bank.u_sram/A_CLK u_bank_*.u_sram_bank.u_sram/B_CLK}]",
        "    unset_clock_latency [all_registers -clock_pins]",
        "} else {",
        "    set schedule_sram_pins [get_pins -quiet {u_bank_*.u_sram_bank.u_sram/A_CLK u_bank_*.u_sram_bank.u_sram/B_CLK}]",
        "    set schedule_combine_pins {}",
        "    foreach gate [get_pins -quiet u_bank_*.u_combine_gate.u_cell/GCLK] {",
        "        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $gate]] {",
        "            if {[get_property $pin direction] eq \"input\"} {",
        "                lappend schedule_combine_pins $pin",
        "            }",
        "        }",
        "    }",
        "    if {[llength $schedule_sram_pins] && [llength $schedule_combine_pins]} {",
        "        set_clock_latency %s $schedule_sram_pins" % sram_latency,
        "        set_clock_latency %s $schedule_combine_pins" % combine_latency,
        "    }",
        "}",
    ]


def rewrite(name, lines, grade, base_period, period):
    old_p, new_p = number(base_period), number(period)
    old_q, new_q = quarter(base_period), quarter(period)
    counts = {}

    def sub(rule, line, old, new):
        pattern = r"(?<![\w.])%s(?![\w.])" % re.escape(old)
        result, n = re.subn(pattern, new, line)
        counts[rule] = counts.get(rule, 0) + n
        return result

    out = []
    for line in lines:
        if line.startswith("create_clock -name clk_core "):
            line = sub("clk_core period", line, old_p, new_p)
        elif line.lstrip().startswith("set_max_delay "):
            line = sub("one-period max delay", line, old_p, new_p)
        elif re.match(r"\s*set_(input|output)_delay .*-max %s " % re.escape(old_q), line):
            line = sub("quarter-period scan budget", line, old_q, new_q)
        m = re.match(r"(\s*source )constraints/(\w+)\.sdc$", line)
        if m:
            line = "%sconstraints/%s/%s.sdc" % (m.group(1), grade, m.group(2))
            counts["sourced path"] = counts.get("sourced path", 0) + 1
        out.append(line)
    return out, counts


EXPECTED = {
    "common": {"one-period max delay": 2},
    "func": {"clk_core period": 1, "one-period max delay": 1, "quarter-period scan budget": 6, "sourced path": 1},
    "shift": {"one-period max delay": 1, "sourced path": 1},
    "flow": {"sourced path": 1},
}


def folder(path):
    return os.path.relpath(os.path.dirname(os.path.abspath(path)))


def strings(value):
    if isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)
    elif isinstance(value, str):
        yield value


def move(value, old, new):
    if isinstance(value, dict):
        return {key: move(item, old, new) for key, item in value.items()}
    if isinstance(value, list):
        return [move(item, old, new) for item in value]
    if isinstance(value, str) and value.startswith(old + "/"):
        return new + value[len(old):]
    return value


def write_design(source, target, grade, period, prefix=None):
    design = json.load(open(source))
    clock = design["clocks"][0]
    if clock["port"] != "clk_core":
        sys.exit("grade_views: FAIL: the first clock of %s is not clk_core" % source)
    clock["period_ns"] = period
    clock["target_ns"] = period
    design["flow"]["sdc"] = ["constraints/%s/%s" % (grade, os.path.basename(p)) for p in design["flow"]["sdc"]]

    # move the revision's paths to the grade's copy of its sources
    if prefix:
        old, new = prefix
        if not any(text.startswith(old + "/") for text in strings(design)):
            sys.exit("grade_views: FAIL: no path of %s begins with %s/" % (source, old))
        design = move(design, old, new)
        stale = [text for text in strings(design) if text == old or text.startswith(old + "/")]
        if stale:
            sys.exit("grade_views: FAIL: %s still names %s after the move to %s" % (target, stale[0], new))

    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as f:
        json.dump(design, f, indent=1)


def main():
    args = sys.argv[1:]
    if len(args) == 4 and args[1] == "--design":
        grade, source, target = args[0], args[2], args[3]
    elif len(args) == 2 and not args[1].startswith("-"):
        grade, root = args
    else:
        sys.exit(__doc__)
    base_period, _, _ = settings("base")
    period, schedule, latencies = settings(grade)
    if grade == "base":
        sys.exit("grade_views: FAIL: the base grade's files are A0's own")

    # one revision's design file
    if len(args) == 4:
        old, new = folder(source), folder(target)
        if old == new:
            sys.exit("grade_views: FAIL: %s and %s lie in one folder" % (source, target))
        write_design(source, target, grade, period, (old, new))
        print("grade_views: wrote %s from %s (clk_core at %s ns, paths %s/ to %s/)"
              % (target, source, number(period), old, new))
        return

    out_dir = os.path.join(root, "constraints", grade)
    os.makedirs(out_dir, exist_ok=True)
    for name in SDC_NAMES:
        source = "constraints/%s.sdc" % name
        lines = open(source).read().split("\n")
        if lines and lines[-1] == "":
            lines.pop()
        new, counts = rewrite(name, lines, grade, base_period, period)
        for rule, want in EXPECTED[name].items():
            if counts.get(rule, 0) != want:
                sys.exit("grade_views: FAIL: %s: rule '%s' matched %d times, not %d"
                         % (source, rule, counts.get(rule, 0), want))
        if name == "flow" and schedule:
            new += schedule_block(*latencies)
        header = ("# Written by scripts/grade_views.py from %s for speed grade %s (clk_core at %s ns); "
                  "edit the source or flow/settings.tcl and write it again" % (source, grade, number(period)))
        text = "\n".join([header] + new) + "\n"
        stale = [l for l in new if re.search(r"(?<![\w.])%s(?![\w.])" % re.escape(number(base_period)), l)]
        if stale:
            sys.exit("grade_views: FAIL: %s keeps A0's period: %s" % (source, stale[0]))
        with open(os.path.join(out_dir, name + ".sdc"), "w") as f:
            f.write(text)

    write_design("design.json", os.path.join(root, "design_%s.json" % grade), grade, period)
    print("grade_views: wrote constraints/%s and design_%s.json (clk_core at %s ns)" % (grade, grade, number(period)))


if __name__ == "__main__":
    main()
