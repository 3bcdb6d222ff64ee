#!/usr/bin/env python3
# Speed grade hand-off view check

import argparse
import os
import re
import sys

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: {text}")


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
        return None


# LEF macro size and pin shapes
def read_lef(path):
    text = read_text(path)
    if text is None:
        return None
    macro = re.search(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path} holds no macro")
        return None
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin, pin_body = match.groups()
        if pin in pins:
            fail(f"{path} names pin {pin} twice")
        shapes = []
        layer = None
        for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.M | re.S):
            for statement in port.group(1).split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    numbers = words[3:] if words[1] == "MASK" else words[1:]
                    shapes.append((layer, words[0], tuple(round(float(number) * 1000) for number in numbers)))
                else:
                    shapes.append((layer, words[0], tuple(words[1:])))
        if not shapes:
            fail(f"{path}: pin {pin} has no shape")
        pins[pin] = sorted(shapes)
    return {"name": name, "size": size.groups() if size else None, "pins": pins}


def shape_text(shape):
    layer, kind, coordinates = shape
    values = " ".join(f"{value / 1000:g}" if isinstance(value, int) else value for value in coordinates)
    return f"{layer} {kind} {values}"


# Brace-matched body of the first group that a pattern opens
def group_body(text, pattern, start=0):
    match = re.compile(pattern).search(text, start)
    if not match:
        return None, None
    depth = 1
    position = match.end()
    while depth and position < len(text):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        position += 1
    return text[match.end():position - 1], position


def minimum_periods(path, cell, clock):
    text = read_text(path)
    if text is None:
        return None
    cell_body, _ = group_body(text, rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{')
    if cell_body is None:
        fail(f"{path} has no cell {cell}")
        return None
    pin_body, _ = group_body(cell_body, rf'\bpin\s*\(\s*"?{re.escape(clock)}"?\s*\)\s*\{{')
    if pin_body is None:
        fail(f"{path}: cell {cell} has no pin {clock}")
        return None
    if not re.search(r"\bclock\s*:\s*true\s*;", pin_body):
        fail(f"{path}: pin {clock} is no clock")
    periods = []
    position = 0
    while True:
        timing, position = group_body(pin_body, r"\btiming\s*\(\s*\)\s*\{", position)
        if timing is None:
            break
        if re.search(r"\btiming_type\s*:\s*minimum_period\s*;", timing):
            for values in re.findall(r'values\s*\(\s*"([^"]*)"', timing):
                periods.extend(float(value) for value in values.split(","))
    return periods


def clock_periods(path):
    text = read_text(path)
    if text is None:
        return None
    text = re.sub(r"\\\n", " ", text)
    periods = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "create_clock":
            continue
        name = words[words.index("-name") + 1] if "-name" in words else None
        period = words[words.index("-period") + 1] if "-period" in words else None
        if name and period:
            periods[name.strip("{}")] = float(period)
    return periods


def main():
    parser = argparse.ArgumentParser(description="Check a speed grade's hand-off views against A0's pins and the grade's period.")
    parser.add_argument("--cell", required=True, help="cell name of the grade's views")
    parser.add_argument("--lef", required=True, help="grade's LEF")
    parser.add_argument("--reference-lef", required=True, help="A0's hand-off LEF")
    parser.add_argument("--liberty", nargs="+", required=True, help="grade's Liberty of each corner")
    parser.add_argument("--sdc", nargs="+", required=True, help="grade's hand-off SDC of each mode that runs the clock at speed")
    parser.add_argument("--model-sdc", required=True, help="SDC that the Liberty was written from")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--period", type=float, required=True, help="grade's period of the clock, ns")
    arguments = parser.parse_args()
    clock = arguments.clock
    period = arguments.period

    # Compare the pins with A0's
    print(f"check_grade_views_handoff: pins of {arguments.lef} against {arguments.reference_lef}")
    grade = read_lef(arguments.lef)
    reference = read_lef(arguments.reference_lef)
    if grade and reference:
        if grade["name"] != arguments.cell:
            fail(f"{arguments.lef} holds macro {grade['name']}, not {arguments.cell}")
        print(f"  macro {grade['name']} against {reference['name']}, size {' x '.join(grade['size'] or ['?'])} against {' x '.join(reference['size'] or ['?'])} um")
        if grade["size"] != reference["size"]:
            fail(f"macro size {grade['size']} differs from A0's {reference['size']}")
        missing = sorted(set(reference["pins"]) - set(grade["pins"]))
        extra = sorted(set(grade["pins"]) - set(reference["pins"]))
        if missing:
            fail(f"{len(missing)} of A0's pins are missing: {', '.join(missing[:5])}")
        if extra:
            fail(f"{len(extra)} pins are not A0's: {', '.join(extra[:5])}")
        moved = []
        shapes = 0
        for pin in sorted(set(grade["pins"]) & set(reference["pins"])):
            shapes += len(reference["pins"][pin])
            if grade["pins"][pin] != reference["pins"][pin]:
                moved.append(pin)
                own = set(grade["pins"][pin])
                other = set(reference["pins"][pin])
                lost = sorted(other - own)
                gained = sorted(own - other)
                fail(f"pin {pin} differs from A0's: "
                     f"A0 has {'; '.join(shape_text(shape) for shape in lost[:2]) or 'no other shape'}, "
                     f"the grade has {'; '.join(shape_text(shape) for shape in gained[:2]) or 'no other shape'}")
        print(f"  {len(grade['pins'])} pins against {len(reference['pins'])}, {shapes} shapes of A0, {len(moved)} pins differ")

    # Check the period that the hand-off constraints give the clock
    print(f"check_grade_views_handoff: {clock} period in the hand-off SDC, {period:g} ns wanted")
    for sdc in [*arguments.sdc, arguments.model_sdc]:
        periods = clock_periods(sdc)
        if periods is None:
            continue
        if clock not in periods:
            fail(f"{sdc} creates no clock {clock}")
            continue
        print(f"  {sdc}: {clock} period {periods[clock]:g} ns")
        if abs(periods[clock] - period) > 1e-6:
            fail(f"{sdc} gives {clock} a period of {periods[clock]:g} ns, not {period:g} ns")

    # Check each corner's timing view against the period
    # The written Liberty keeps no trace of the SDC period: rewritten from the same SDC with another
    # period it comes out byte for byte the same. Its minimum_period arc on the clock pin is what the
    # block's own paths need, so it must fit in the grade's period, and the view must be written
    # after the SDC that it was made from.
    print(f"check_grade_views_handoff: {clock} minimum_period of each timing view, at most {period:g} ns")
    model_sdc_time = os.path.getmtime(arguments.model_sdc) if os.path.isfile(arguments.model_sdc) else None
    for liberty in arguments.liberty:
        periods = minimum_periods(liberty, arguments.cell, clock)
        if periods is None:
            continue
        if not periods:
            fail(f"{liberty}: pin {clock} has no minimum_period arc")
            continue
        worst = max(periods)
        verdict = "ok" if worst <= period + 1e-9 else "too long"
        print(f"  {liberty}: minimum_period {worst:g} ns, margin {period - worst:+.3f} ns ({verdict})")
        if worst > period + 1e-9:
            fail(f"{liberty} needs {clock} at {worst:g} ns, longer than {period:g} ns")
        if model_sdc_time is not None and os.path.getmtime(liberty) < model_sdc_time:
            fail(f"{liberty} is older than {arguments.model_sdc}, so it was not written from it")

    if failures:
        print(f"check_grade_views_handoff: FAIL, {len(failures)} failures")
        return 1
    print("check_grade_views_handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
