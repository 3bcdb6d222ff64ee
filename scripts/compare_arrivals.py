#!/usr/bin/env python3
"""Set the clocks report's arrivals beside the static timer's, pin by pin.

  compare_arrivals.py REPORT TIMER TOLERANCE_NS [PIN...]

REPORT is the arrivals file of scripts/report_clocks.tcl (CLOCK_ARRIVALS), TIMER that of
scripts/clock_arrivals_sta.tcl; each line is "<pin> <clock> <kind> <early> <late>". Every pin
must stand in both files with the same clock, and its early and late arrivals must agree within
TOLERANCE_NS. The script prints the largest and mean differences, each group's mean arrival
(midway between early and late) and the SRAM lead in both, and the lines of the named PINs
(a name ending in * takes the first pin that begins with the rest). Any missing pin, unparsed
line or difference over the tolerance fails.
"""

import sys


def read(path):
    pins = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 5:
            raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
        name, clock, kind, early, late = fields
        pins[name.replace("\\", "")] = (clock, kind, float(early), float(late))
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def group_means(pins):
    sums = {}
    for clock, kind, early, late in pins.values():
        total, count = sums.get((clock, kind), (0.0, 0))
        sums[(clock, kind)] = (total + (early + late) / 2, count + 1)
    return {key: total / count for key, (total, count) in sums.items()}


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 2
    try:
        report = read(argv[1])
        timer = read(argv[2])
        tolerance = float(argv[3])
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    failures = 0
    for name in sorted(set(report) ^ set(timer)):
        where = "the report" if name in report else "the timer"
        if failures < 5:
            print(f"FAIL: {name} only in {where}")
        failures += 1
    worst = (0.0, "")
    total = 0.0
    count = 0
    for name in sorted(set(report) & set(timer)):
        a, b = report[name], timer[name]
        if a[:2] != b[:2]:
            print(f"FAIL: {name} is {a[0]} {a[1]} in the report and {b[0]} {b[1]} in the timer")
            failures += 1
            continue
        for x, y in ((a[2], b[2]), (a[3], b[3])):
            difference = x - y
            total += difference
            count += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, name)
    mean = total / count if count else 0.0
    print(f"pins compared: {len(set(report) & set(timer))}; largest difference report - timer: "
          f"{worst[0]:+.4f} ns at {worst[1]}; mean {mean:+.4f} ns")
    if abs(worst[0]) > tolerance:
        print(f"FAIL: a difference of {worst[0]:+.4f} ns is over the tolerance of {tolerance} ns")
        failures += 1
    means_report, means_timer = group_means(report), group_means(timer)
    print(f"{'clock':8} {'pins':8} {'report':>8} {'timer':>8}")
    for key in sorted(set(means_report) | set(means_timer)):
        print(f"{key[0]:8} {key[1]:8} {means_report.get(key, float('nan')):8.3f} {means_timer.get(key, float('nan')):8.3f}")
    for means, source in ((means_report, "report"), (means_timer, "timer")):
        if ("clk_core", "register") in means and ("clk_core", "sram") in means:
            print(f"SRAM lead ({source}): {means[('clk_core', 'register')] - means[('clk_core', 'sram')]:.3f} ns")
    if len(argv) > 4:
        print(f"{'pin':56} {'report early/late':>18} {'timer early/late':>18}")
    for wanted in argv[4:]:
        matches = [name for name in sorted(report) if name == wanted
                   or (wanted.endswith("*") and name.startswith(wanted[:-1]))]
        if not matches or matches[0] not in timer:
            print(f"FAIL: no pin {wanted} in both files")
            failures += 1
            continue
        name = matches[0]
        a, b = report[name], timer[name]
        print(f"{name:56} {a[2]:8.3f} {a[3]:8.3f}  {b[2]:8.3f} {b[3]:8.3f}")
    print(f"compare_arrivals: {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
