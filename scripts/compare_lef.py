#!/usr/bin/env python3
# LEF pins and obstructions against a base LEF

import re
import sys
from collections import Counter

differences = []


def fail(text):
    differences.append(text)
    print(f"FAIL: {text}")


# Shapes of a PORT or OBS body as (layer, kind, coordinates)
def read_shapes(body):
    shapes = []
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON", "PATH"):
            numbers = words[3:] if words[1] == "MASK" else words[1:]
            shapes.append((layer, words[0], tuple(round(float(number) * 1000) for number in numbers)))
        elif words[0] == "VIA":
            shapes.append((layer, "VIA", tuple(words[1:])))
    return shapes


def read_lef(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
        return None
    if not text.strip():
        fail(f"{path} is empty")
        return None
    text = re.sub(r"#.*", "", text)
    macro = re.search(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path} holds no macro")
        return None
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        pin, pin_body, end = match.groups()
        if end != pin:
            fail(f"{path}: pin {pin} ends as {end}")
        if pin in pins:
            fail(f"{path} names pin {pin} twice")
        attributes = {key: value for key, value in re.findall(r"^\s*(DIRECTION|USE)\s+(\S+)\s*;", pin_body, re.M)}
        shapes = []
        for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.M | re.S):
            shapes.extend(read_shapes(port.group(1)))
        pins[pin] = {"attributes": attributes, "shapes": shapes}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = read_shapes(obstruction.group(1)) if obstruction else []
    print(f"compare_lef: {path}, macro {name}, {len(pins)} pins, "
          f"{sum(len(pin['shapes']) for pin in pins.values())} pin shapes, {len(obstructions)} obstruction shapes")
    if not pins:
        fail(f"{path}: macro {name} has no pin")
    return {"name": name, "size": size.groups() if size else None, "pins": pins, "obstructions": obstructions}


def coordinates_text(kind, coordinates):
    if kind == "VIA":
        return f"{kind} {' '.join(coordinates)}"
    return f"{kind} {' '.join(f'{value / 1000:g}' for value in coordinates)}"


def shape_text(shape):
    layer, kind, coordinates = shape
    return f"{layer} {coordinates_text(kind, coordinates)}"


# Differences between two shape lists, paired where a shape changed layer or moved on its layer
def compare_shapes(label, base, revision):
    lost = list((Counter(base) - Counter(revision)).elements())
    gained = list((Counter(revision) - Counter(base)).elements())
    for shape in sorted(lost):
        layer, kind, coordinates = shape
        match = next((other for other in sorted(gained) if other[1:] == (kind, coordinates)), None)
        if match:
            fail(f"{label}: {coordinates_text(kind, coordinates)} is on layer {match[0]}, the base has it on {layer}")
            lost.remove(shape)
            gained.remove(match)
    for shape in sorted(lost):
        layer, kind, _ = shape
        match = next((other for other in sorted(gained) if other[:2] == (layer, kind)), None)
        if match:
            fail(f"{label}: {shape_text(shape)} moved to {coordinates_text(kind, match[2])}")
            lost.remove(shape)
            gained.remove(match)
    for shape in sorted(lost):
        fail(f"{label}: the base's {shape_text(shape)} is missing")
    for shape in sorted(gained):
        fail(f"{label}: {shape_text(shape)} is not in the base")


def main():
    if len(sys.argv) != 3:
        print("usage: compare_lef.py BASE_LEF REVISION_LEF", file=sys.stderr)
        return 2
    base_path, revision_path = sys.argv[1:]
    base = read_lef(base_path)
    revision = read_lef(revision_path)

    if base and revision:
        # Compare the macro
        if revision["name"] != base["name"]:
            fail(f"macro {revision['name']}, the base has {base['name']}")
        if revision["size"] != base["size"]:
            fail(f"macro size {' x '.join(revision['size'] or ['none'])}, the base has {' x '.join(base['size'] or ['none'])}")

        # Compare the pins
        for pin in sorted(set(base["pins"]) - set(revision["pins"])):
            fail(f"pin {pin} of the base is missing")
        for pin in sorted(set(revision["pins"]) - set(base["pins"])):
            fail(f"pin {pin} is not in the base")
        for pin in sorted(set(base["pins"]) & set(revision["pins"])):
            for key in ("DIRECTION", "USE"):
                own = revision["pins"][pin]["attributes"].get(key, "none")
                other = base["pins"][pin]["attributes"].get(key, "none")
                if own != other:
                    fail(f"pin {pin}: {key} {own}, the base has {other}")
            compare_shapes(f"pin {pin}", base["pins"][pin]["shapes"], revision["pins"][pin]["shapes"])

        # Compare the obstructions
        compare_shapes("obstruction", base["obstructions"], revision["obstructions"])

    if differences:
        count = len(differences)
        print(f"compare_lef: FAIL, {count} difference{'s' if count > 1 else ''} of {revision_path} against {base_path}")
        return 1
    print(f"compare_lef: PASS, {revision_path} has the pins and obstructions of {base_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
