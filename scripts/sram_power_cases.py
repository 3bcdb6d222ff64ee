#!/usr/bin/env python3
# Edited copies of the SRAM power check's inputs

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TOOL = os.path.join(HERE, "sram_power.py")
# Where each input lies in a copy of the inputs
LAYOUT = {
    "counts": "counts.log",
    "liberty": "macro.lib",
    "netlist": "final.v",
    "report": "signoff/report.json",
    "table": "signoff/power/instances.tsv",
    "activity": "signoff/activity/activity.tcl",
    "run_log": "signoff/activity/run.log",
}


class CaseError(Exception):
    pass


def count_line(line, instance, port=None, edge=None):
    match = re.match(r"^SRAM_COUNT (\S+) ([AB]) (rise|fall) ", line)
    if not match or match.group(1).replace("\\", "") != "harq_tb.dut.%s.sram_access_counter" % instance:
        return False
    return port is None or (match.group(2), match.group(3)) == (port, edge)


def edit(text, kind, arguments, cell):
    lines = text.splitlines()
    if kind == "drop_instance":
        kept = [line for line in lines if not count_line(line, arguments[0])
                and not line.startswith("SRAM_COUNT_END harq_tb.dut.%s." % arguments[0])]
    elif kind == "drop_line":
        kept = [line for line in lines if not count_line(line, *arguments[:3])]
    elif kind in ("drop_state", "set_state"):
        instance, port, edge, state = arguments[:4]
        kept = []
        for line in lines:
            if count_line(line, instance, port, edge):
                if kind == "drop_state":
                    line = re.sub(r" %s=\d+" % re.escape(state), "", line)
                else:
                    line = re.sub(r" %s=\d+" % re.escape(state), " %s=%s" % (state, arguments[4]), line)
            kept.append(line)
    elif kind == "end_time":
        kept = [re.sub(r"^(SRAM_COUNT_END \S+) \S+$", r"\1 " + arguments[0], line) for line in lines]
    elif kind == "drop_lines":
        kept = [line for line in lines if not line.startswith(arguments[0])]
    elif kind == "replace":
        old, new = " ".join(arguments).split("|")
        if old not in text:
            raise CaseError("'%s' is not in the input" % old)
        return text.replace(old, new, 1)
    elif kind == "add_macro":
        instance = "%s \\%s (.A_CLK(clk_core), .B_CLK(clk_core));" % (cell, arguments[0])
        index = max(number for number, line in enumerate(lines) if line.strip() == "endmodule")
        kept = lines[:index] + [instance] + lines[index:]
    elif kind == "drop_row":
        kept = [line for line in lines if line.split("\t")[0] != arguments[0]]
    elif kind == "drop_pin":
        pattern = 'set "::so::activity(%s)" ' % arguments[0].replace("[", "\\[").replace("]", "\\]")
        kept = [line for line in lines if not line.startswith(pattern)]
    elif kind == "drop_figure":
        report = json.loads(text)
        del report["figures"][arguments[0]]
        return json.dumps(report, indent=1) + "\n"
    else:
        raise CaseError("unknown edit %s" % kind)
    if kept == lines:
        raise CaseError("edit %s %s changed nothing" % (kind, " ".join(arguments)))
    return "\n".join(kept) + "\n"


def build(folder, sources, edited=None, kind=None, arguments=(), cell=None):
    shutil.rmtree(folder, ignore_errors=True)
    for name, relative in LAYOUT.items():
        target = os.path.join(folder, relative)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if name != edited:
            os.symlink(os.path.abspath(sources[name]), target)
        elif kind == "empty":
            open(target, "w").close()
        elif kind != "missing":
            with open(sources[name], errors="replace") as stream:
                text = stream.read()
            with open(target, "w") as stream:
                stream.write(edit(text, kind, arguments, cell))


def run(folder, cell):
    command = [sys.executable, TOOL, "--cell", cell]
    for option, name in (("--counts", "counts"), ("--liberty", "liberty"), ("--netlist", "netlist")):
        command += [option, os.path.join(folder, LAYOUT[name])]
    command += ["--signoff", os.path.join(folder, "signoff"), "--report", os.path.join(folder, "sram_power.txt"),
                "--table", os.path.join(folder, "sram_power.tsv")]
    result = subprocess.run(command, capture_output=True, text=True)
    findings = [line for line in result.stdout.splitlines() if line.startswith("sram_power: FAIL: ")]
    return result.returncode, findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases")
    parser.add_argument("out_dir")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--counts", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--signoff", required=True)
    options = parser.parse_args()
    sources = {"counts": options.counts, "liberty": options.liberty, "netlist": options.netlist,
               "report": os.path.join(options.signoff, "report.json"),
               "table": os.path.join(options.signoff, "power", "instances.tsv"),
               "activity": os.path.join(options.signoff, "activity", "activity.tcl"),
               "run_log": os.path.join(options.signoff, "activity", "run.log")}
    for name, path in sources.items():
        if not os.path.isfile(path):
            raise SystemExit("sram_power_cases: FAIL: no %s %s" % (name, path))
    shutil.rmtree(options.out_dir, ignore_errors=True)
    os.makedirs(options.out_dir)

    # Check that the unedited copy passes
    folder = os.path.join(options.out_dir, "unedited")
    build(folder, sources)
    status, findings = run(folder, options.cell)
    if status != 0:
        raise SystemExit("sram_power_cases: FAIL: the unedited copy is refused (%s), so the cases show nothing"
                         % (findings[0] if findings else "status %d" % status))
    print("unedited copy %s: passes" % folder)

    # Refuse every edited copy
    count = wrong = 0
    for line in open(options.cases):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|", 3)]
        if len(fields) != 4 or fields[1] not in LAYOUT:
            raise SystemExit("sram_power_cases: FAIL: case line not understood: %s" % line.strip())
        name, edited, kind, arguments = fields
        count += 1
        try:
            build(os.path.join(options.out_dir, name), sources, edited, kind,
                  [] if arguments == "-" else arguments.split(" "), options.cell)
        except CaseError as error:
            print("case %s (%s %s): NOT MADE, %s" % (name, edited, kind, error))
            wrong += 1
            continue
        status, findings = run(os.path.join(options.out_dir, name), options.cell)
        refused = status == 1 and findings
        print("case %s (%s %s): %s" % (name, edited, kind, findings[0][12:] if refused else "PASSED, status %d" % status))
        if not refused:
            wrong += 1
    if not count or wrong:
        print("sram_power_cases: FAIL: %d of %d edited copies were not refused" % (wrong, count))
        sys.exit(1)
    print("sram_power_cases: PASS: all %d edited copies refused" % count)


if __name__ == "__main__":
    main()
