#!/usr/bin/env python3
"""Rebuilt four-lane layouts against the digests of the released ones."""

import argparse
import hashlib
import os
import re
import sys


def log(message):
    print(f"check_released: {message}", flush=True)


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
                raise SystemExit(f"check_released: ERROR: {path}:{number}: expected release, DEF, SHA-256 and runs")
            rows.append(fields)
    if not rows:
        raise SystemExit(f"check_released: ERROR: {path} names no layout")
    return rows


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default="flow/released_layouts.tsv")
    parser.add_argument("--def", dest="override", action="append", default=[], metavar="RELEASE=PATH",
                        help="read this file for a release instead of the table's path")
    parser.add_argument("--release", action="append", help="check only these releases")
    arguments = parser.parse_args()

    overrides = {}
    for entry in arguments.override:
        release, _, path = entry.partition("=")
        if not path:
            raise SystemExit(f"check_released: ERROR: --def {entry}: expected RELEASE=PATH")
        overrides[release] = path

    rows = read_table(arguments.table)
    known = {row[0] for row in rows}
    unknown = sorted((set(overrides) | set(arguments.release or [])) - known)
    if unknown:
        raise SystemExit(f"check_released: ERROR: no release {', '.join(unknown)} in {arguments.table}")

    failed = 0
    checked = 0
    for release, path, expected, runs in rows:
        if arguments.release and release not in arguments.release:
            continue
        path = overrides.get(release, path)
        checked += 1
        if not os.path.isfile(path):
            log(f"FAIL release {release}: {path} is missing; build it first")
            failed += 1
            continue
        found = digest(path)
        if found == expected:
            log(f"PASS release {release}: {path} is the released layout ({expected[:16]}, {runs})")
        else:
            log(f"FAIL release {release}: {path} has SHA-256 {found[:16]}, the released layout {expected[:16]} "
                f"({runs})")
            failed += 1
    if not checked:
        raise SystemExit("check_released: ERROR: no release checked")
    if failed:
        log(f"FAIL: {failed} of {checked} layouts are missing or differ from the released ones")
        sys.exit(1)
    log(f"PASS: {checked} layouts equal the released ones")


if __name__ == "__main__":
    main()
