#!/usr/bin/env python3
# Testbench copies under another top name

import argparse
import os
import re
import sys


def instantiation(top):
    """A line that instantiates TOP: the module name first, then parameters or an instance name."""
    return re.compile(rb"^(\s*)" + re.escape(top.encode()) + rb"(?=\s+(?:#|[A-Za-z_\\]))")


def compare(source, copy, top, name):
    """Renamed instantiations of one copy, and its first fault."""
    with open(source, "rb") as handle:
        source_lines = handle.read().splitlines(keepends=True)
    with open(copy, "rb") as handle:
        copy_lines = handle.read().splitlines(keepends=True)
    pattern = instantiation(top)
    renamed = []
    for number, (theirs, ours) in enumerate(zip(source_lines, copy_lines), 1):
        match = pattern.match(theirs)
        if match and ours == theirs:
            return renamed, f"line {number} still instantiates {top}"
        if match and ours == pattern.sub(rb"\g<1>" + name.encode(), theirs, count=1):
            renamed.append(number)
        elif ours != theirs:
            shown = ours.decode(errors="replace").strip()
            return renamed, f"line {number} differs from the source: '{shown}'"
    if len(source_lines) != len(copy_lines):
        return renamed, f"{len(copy_lines)} lines, the source {len(source_lines)}"
    return renamed, None


def main():
    parser = argparse.ArgumentParser(description="Require each copy of a testbench to equal its source byte for "
                                                 "byte but for the top's name where the top is instantiated")
    parser.add_argument("--top", required=True, help="the top that the sources instantiate")
    parser.add_argument("--name", required=True, help="the top that the copies instantiate")
    parser.add_argument("--copies", required=True, help="folder of the copies, by the sources' paths")
    parser.add_argument("sources", nargs="+", help="testbench files, from the project's root")
    arguments = parser.parse_args()

    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    print(f"copies: {len(arguments.sources)} files in {arguments.copies}, {arguments.top} renamed {arguments.name}")
    faults = []
    total = 0

    # compare each copy with its source
    for source in arguments.sources:
        copy = os.path.join(arguments.copies, source)
        if not os.path.isfile(source) or not os.path.isfile(copy):
            faults.append(f"{source}: {'no source' if not os.path.isfile(source) else f'no copy {copy}'}")
            continue
        renamed, fault = compare(source, copy, arguments.top, arguments.name)
        if fault:
            faults.append(f"{source}: {fault}")
        elif len(renamed) > 1:
            faults.append(f"{source}: {len(renamed)} instantiations of {arguments.top}, lines "
                          + ", ".join(str(line) for line in renamed))
        else:
            where = f"renamed at line {renamed[0]}" if renamed else "no instantiation"
            print(f"copies: {source}: {where}, otherwise equal")
        total += len(renamed)

    # One of the copies must be the design's testbench.
    if not faults and total == 0:
        faults.append(f"no copy instantiates {arguments.name}")

    for fault in faults:
        print(f"copies: FAIL {fault}")
    print("copies: FAIL" if faults else f"copies: PASS, {total} instantiations renamed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
