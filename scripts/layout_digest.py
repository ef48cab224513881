#!/usr/bin/env python3
"""Digests of layouts and views, with the design name and the GDS dates masked.

A DEF is read line by line with its DESIGN statement masked. A GDS is read record by record:
the dates of the library and of every structure are zeroed, and a structure name, reference
or library name equal to the design name is masked. Every other byte counts. Any other file
is digested as it stands. With --via-prefix, that prefix of the block's own vias is taken out
of every DEF line and every GDS name first, so that a layout whose vias were renamed compares
with one whose vias were not.

  layout_digest.py digest [--name NAME] FILE...
      print kind, masked SHA-256 and plain SHA-256 of each file
  layout_digest.py table --release R --name NAME --note TEXT FILE=AS_BUILT...
      print table rows for the files (FILE read now, AS_BUILT the path that make builds)
  layout_digest.py check --table T [--release R] [--name NAME] [--file AS_BUILT=PATH]...
      compare the files that make built with the table's rows
  layout_digest.py plant IN OUT
      copy IN to OUT with one fault: a DEF's first placed instance one site to the right, a
      GDS's first boundary point one database unit to the right, any other file one byte
      changed in its last line
"""

import argparse
import hashlib
import os
import re
import struct
import sys

MASK = b"*"
DATED = {0x0102, 0x0502}            # BGNLIB, BGNSTR
NAMED = {0x0206, 0x0606, 0x1206}    # LIBNAME, STRNAME, SNAME


def log(message):
    print(f"layout_digest: {message}", flush=True)


def fail(message):
    raise SystemExit(f"layout_digest: ERROR: {message}")


def kind_of(path):
    lower = path.lower()
    if lower.endswith(".def"):
        return "def"
    if lower.endswith(".gds"):
        return "gds"
    return "file"


def plain_digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def def_digest(path, name, via_prefix=None):
    sha = hashlib.sha256()
    prefix = via_prefix.encode() if via_prefix else None
    stripped = 0
    designs = 0
    pattern = re.compile(rb"^\s*DESIGN\s+(\S+)\s*;\s*$")
    with open(path, "rb") as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                designs += 1
                if name is not None and found.group(1).decode() != name and name != "*":
                    fail(f"{path}: DESIGN {found.group(1).decode()}, expected {name}")
                line = b"DESIGN " + MASK + b" ;\n"
            elif prefix and prefix in line:
                stripped += line.count(prefix)
                line = line.replace(prefix, b"")
            sha.update(line)
    if designs != 1:
        fail(f"{path}: {designs} DESIGN statements, expected one")
    if prefix and not stripped:
        fail(f"{path}: no via carries the prefix {via_prefix}")
    return sha.hexdigest()


def gds_digest(path, name, via_prefix=None):
    sha = hashlib.sha256()
    prefix = via_prefix.encode() if via_prefix else None
    stripped = 0
    data = open(path, "rb").read()
    position = 0
    records = 0
    masked = 0
    ended = False
    key = name.encode() if name not in (None, "*") else None
    while position < len(data):
        if len(data) - position < 4:
            fail(f"{path}: {len(data) - position} bytes left after record {records}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            fail(f"{path}: record {records} at byte {position} has length {length}")
        payload = data[position + 4:position + length]
        if kind in DATED:
            payload = bytes(len(payload))
        elif kind in NAMED and key is not None and payload.rstrip(b"\0") == key:
            payload = MASK
            masked += 1
        elif kind in NAMED and prefix and prefix in payload:
            payload = payload.rstrip(b"\0").replace(prefix, b"", 1)
            payload += b"\0" * (len(payload) % 2)
            stripped += 1
        sha.update(struct.pack(">HH", len(payload) + 4, kind))
        sha.update(payload)
        records += 1
        position += length
        if kind == 0x0400:          # ENDLIB
            ended = True
            break
    if not ended:
        fail(f"{path}: no ENDLIB record")
    if data[position:].strip(b"\0"):
        fail(f"{path}: data after ENDLIB")
    if key is not None and masked == 0:
        fail(f"{path}: no structure named {name}")
    if prefix and not stripped:
        fail(f"{path}: no structure carries the prefix {via_prefix}")
    return sha.hexdigest()


def masked_digest(path, name, via_prefix=None):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    kind = kind_of(path)
    if kind == "def":
        return def_digest(path, name, via_prefix)
    if kind == "gds":
        return gds_digest(path, name, via_prefix)
    if via_prefix:
        fail(f"{path}: --via-prefix serves a DEF or GDS only")
    return plain_digest(path)


def plant(source, target):
    data = bytearray(open(source, "rb").read())
    kind = kind_of(source)
    if kind == "def":
        found = re.search(rb"\n *- \S+ \S+ .*?\+ (?:PLACED|FIXED) \( (\d+) \d+ \)", bytes(data))
        if not found:
            fail(f"{source}: no placed instance")
        moved = str(int(found.group(1)) + 54).encode()
        data[found.start(1):found.end(1)] = moved
        where = f"instance at byte {found.start()} moved by one site"
    elif kind == "gds":
        position = 0
        boundary = False
        where = None
        while position < len(data):
            length, record = struct.unpack(">HH", data[position:position + 4])
            if length < 4:
                break
            if record == 0x0800:            # BOUNDARY
                boundary = True
            elif record == 0x1003 and boundary:
                x = struct.unpack(">i", data[position + 4:position + 8])[0]
                data[position + 4:position + 8] = struct.pack(">i", x + 1)
                where = f"boundary point at byte {position} moved by one unit"
                break
            position += length
        if where is None:
            fail(f"{source}: no boundary")
    else:
        end = data.rstrip().rfind(b"\n") + 1
        if end >= len(data.rstrip()):
            fail(f"{source}: nothing to change")
        data[end] = ord("#") if data[end] != ord("#") else ord("%")
        where = f"byte {end} changed"
    open(target, "wb").write(bytes(data))
    log(f"planted {target}: {where}")


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 5 or not re.fullmatch(r"[0-9a-f]{64}", fields[3]):
                fail(f"{path}:{number}: expected release, file, design name, masked SHA-256 and note")
            rows.append(fields)
    if not rows:
        fail(f"{path} has no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("digest")
    one.add_argument("--name")
    one.add_argument("--via-prefix")
    one.add_argument("files", nargs="+")
    table = sub.add_parser("table")
    table.add_argument("--release", required=True)
    table.add_argument("--name", required=True)
    table.add_argument("--note", required=True)
    table.add_argument("files", nargs="+", metavar="FILE=AS_BUILT")
    check = sub.add_parser("check")
    check.add_argument("--table", required=True)
    check.add_argument("--release", action="append")
    check.add_argument("--name", help="the design name that the built files must carry")
    check.add_argument("--via-prefix", help="the prefix of the built files' own vias, taken out before the digest")
    check.add_argument("--file", action="append", default=[], metavar="AS_BUILT=PATH",
                       help="read PATH for the table's AS_BUILT file")
    planted = sub.add_parser("plant")
    planted.add_argument("source")
    planted.add_argument("target")
    arguments = parser.parse_args()

    if arguments.command == "plant":
        plant(arguments.source, arguments.target)
        return

    if arguments.command == "digest":
        for path in arguments.files:
            found = masked_digest(path, arguments.name, arguments.via_prefix)
            log(f"{kind_of(path)} {path} masked {found} plain {plain_digest(path)}")
        return

    if arguments.command == "table":
        for entry in arguments.files:
            path, _, built = entry.partition("=")
            if not built:
                fail(f"{entry}: expected FILE=AS_BUILT")
            found = masked_digest(path, arguments.name)
            print("\t".join([arguments.release, built, arguments.name, found, arguments.note]))
        return

    overrides = {}
    for entry in arguments.file:
        built, _, path = entry.partition("=")
        if not path:
            fail(f"--file {entry}: expected AS_BUILT=PATH")
        overrides[built] = path
    rows = [row for row in read_table(arguments.table) if not arguments.release or row[0] in arguments.release]
    if not rows:
        fail(f"no row of release {', '.join(arguments.release)} in {arguments.table}")
    if arguments.release:
        missing = [release for release in arguments.release if release not in {row[0] for row in rows}]
        if missing:
            fail(f"no row of release {', '.join(missing)} in {arguments.table}")
        # A file in several of the releases asked for takes the row of the last one asked for.
        order = {release: position for position, release in enumerate(arguments.release)}
        latest = {}
        for row in rows:
            if row[1] not in latest or order[row[0]] > order[latest[row[1]][0]]:
                latest[row[1]] = row
        for row in rows:
            if latest[row[1]] is not row and order[row[0]] < order[latest[row[1]][0]]:
                log(f"release {row[0]}'s {row[1]} is replaced by release {latest[row[1]][0]}'s ({latest[row[1]][4]})")
        rows = [row for row in rows if latest[row[1]] is row]
    unknown = sorted(set(overrides) - {row[1] for row in rows})
    if unknown:
        fail(f"no row for {', '.join(unknown)} in {arguments.table}")
    failed = 0
    for release, built, released_name, expected, note in rows:
        path = overrides.get(built, built)
        if not os.path.isfile(path):
            log(f"FAIL release {release}: {path} is missing; build it first")
            failed += 1
            continue
        found = masked_digest(path, arguments.name or released_name, arguments.via_prefix)
        if found == expected:
            log(f"PASS release {release}: {path} equals the released {built} under the mask ({expected[:16]}, {note})")
        else:
            log(f"FAIL release {release}: {path} has masked SHA-256 {found[:16]}, the released {built} "
                f"{expected[:16]} ({note})")
            failed += 1
    log(f"{len(rows)} files compared, {failed} differ")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
