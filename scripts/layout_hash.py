#!/usr/bin/env python3
"""Content hashes of released layouts.

  layout_hash.py hash FILE...            print "<sha256>  <kind>  <file>" for each file
  layout_hash.py check LIST ROOT [PREFIX]
                                         compare the files named in LIST whose path begins
                                         with PREFIX (default: every file), read under ROOT,
                                         with their hashes

A DEF is hashed byte for byte. A GDS is hashed record by record with the modification and
access dates of the library (BGNLIB) and of each structure (BGNSTR) set to zero, since the
writer stamps the time of the run there; every other record, names and geometry included, counts
as written. A file that is missing, truncated or not a GDS stream where one is expected fails the
check, as does a list that names no file under PREFIX.
"""

import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def gds_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    pos = 0
    ended = False
    records = 0
    while pos < len(data):
        if pos + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {pos}")
        length = int.from_bytes(data[pos:pos + 2], "big")
        if length < 4 or pos + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {pos}")
        kind = data[pos + 2]
        record = bytearray(data[pos:pos + length])
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of {length} bytes at byte {pos}")
            record[4:28] = bytes(24)
        digest.update(record)
        records += 1
        pos += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no end of library after {records} records")
    if records < 3:
        raise ValueError(f"{path}: only {records} records")
    return digest.hexdigest()


def def_hash(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if b"END DESIGN" not in data[-200:]:
        raise ValueError(f"{path}: no END DESIGN at its end")
    return hashlib.sha256(data).hexdigest()


def file_hash(path):
    if path.endswith(".gds"):
        return "gds", gds_hash(path)
    if path.endswith(".def"):
        return "def", def_hash(path)
    raise ValueError(f"{path}: neither a DEF nor a GDS")


def main(argv):
    if len(argv) >= 3 and argv[1] == "hash":
        for path in argv[2:]:
            kind, value = file_hash(path)
            print(f"{value}  {kind}  {path}")
        return 0
    if len(argv) in (4, 5) and argv[1] == "check":
        root = argv[3]
        prefix = argv[4] if len(argv) == 5 else ""
        failures = 0
        checked = 0
        for line in open(argv[2]):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3:
                print(f"FAIL: unparsed line in {argv[2]}: {line}")
                failures += 1
                continue
            want, kind, path = fields
            if not path.startswith(prefix):
                continue
            full = f"{root}/{path}"
            try:
                got_kind, got = file_hash(full)
            except (OSError, ValueError) as error:
                print(f"FAIL: {error}")
                failures += 1
                continue
            checked += 1
            if got_kind != kind or got != want:
                print(f"FAIL: {path} ({kind}) is {got}, the release has {want}")
                failures += 1
            else:
                print(f"same  {kind}  {path}")
        if checked == 0 and failures == 0:
            print(f"FAIL: {argv[2]} names no layout under '{prefix}'")
            failures = 1
        print(f"layout_hash: {'PASS' if failures == 0 else 'FAIL'}, {checked} files checked, {failures} failures")
        return 0 if failures == 0 else 1
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
