"""Register pairs of the ECO equivalence check"""

import json
import sys


def read_map(path):
    pairs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"FAIL: {path}:{number} is not 'instance<TAB>register'")
            pairs[fields[0]] = fields[1]
    return pairs


def read_record(path):
    instances = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3:
                instances[fields[0]] = fields[2]
    return instances


def main():
    if len(sys.argv) < 5 or sys.argv[1] not in ("ladder", "check"):
        sys.exit("usage: eco_pairs.py ladder MAP REGISTERS.tsv LADDER TOP | check MAP REGISTERS.tsv REPORT.json")
    action, map_path, record_path, target = sys.argv[1:5]
    wanted = read_map(map_path)
    instances = read_record(record_path)

    # Name the reference's flop of each register in the map
    golden = {}
    for instance, register in wanted.items():
        if register not in instances:
            sys.exit(f"FAIL: synthesis kept no register {register}")
        golden[instances[register]] = instance

    # Hand the map to the checker as a ladder over the candidate itself
    if action == "ladder":
        with open(target, "w") as out:
            out.write(f"stage\teco\teco.v\t{sys.argv[5]}\n")
            out.write("# source\tfate\tinstance\tpin\tpolarity\tdetail\n")
            for reference, instance in sorted(golden.items()):
                out.write(f"{reference}\tkept\t{instance}\tQ\tsame\t-\n")
        print(f"eco_pairs: {len(golden)} registers of the map written to {target}")
        return

    # Every renamed pair of the proof is in the map, and every map entry was proved
    with open(target) as handle:
        report = json.load(handle)
    if report.get("exit_code") != 0:
        sys.exit(f"FAIL: the proof ended with exit code {report.get('exit_code')}")
    registers = report.get("registers")
    if not isinstance(registers, dict) or "renamed" not in registers:
        sys.exit(f"FAIL: {target} gives no renamed registers")
    proved = {tuple(pair) for pair in registers["renamed"]}
    expected = set(golden.items())
    failures = 0
    for reference, instance in sorted(expected - proved):
        print(f"FAIL: {instance} stands for {reference} in the map, not in the proof")
        failures += 1
    for reference, instance in sorted(proved - expected):
        print(f"FAIL: the proof pairs {reference} with {instance}, which the map lacks")
        failures += 1
    print(f"eco_pairs: {len(proved)} renamed registers in the proof, {len(expected)} in the map, {failures} differences")
    sys.exit(1 if failures else 0)


main()
