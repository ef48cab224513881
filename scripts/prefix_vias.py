#!/usr/bin/env python3
"""Give a DEF's own vias a prefix, in their definitions and wherever the routing uses them.

The vias that the grid and the router generate are defined in the DEF's VIAS section under
names that depend only on their parameters, so two blocks can define one name with other
shapes, and the GDS then holds two structures VIA_<name> of other geometry. The prefix makes
a block's own vias its own. The technology's vias are left as they are.

  prefix_vias.py --prefix P IN OUT
"""

import argparse
import re
import sys


def log(message):
    print(f"prefix_vias: {message}", flush=True)


def fail(message):
    raise SystemExit(f"prefix_vias: ERROR: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    prefix = arguments.prefix
    if not re.fullmatch(r"[A-Za-z0-9_]+", prefix):
        fail(f"prefix {prefix!r}: letters, digits and underscores only")

    lines = open(arguments.source).read().split("\n")

    # Vias that the DEF defines
    vias = {}
    section = None
    start = end = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIAS" and section is None:
            section, start = "VIAS", number
            continue
        if section == "VIAS":
            if words[:2] == ["END", "VIAS"]:
                end = number
                break
            if words[0] == "-":
                if len(words) < 2 or words[1] in vias:
                    fail(f"line {number + 1}: via definition not understood: {line.strip()}")
                vias[words[1]] = prefix + words[1]
    if start is None or end is None:
        fail(f"{arguments.source}: no VIAS section")
    if not vias:
        fail(f"{arguments.source}: the VIAS section defines no via")
    again = [name for name in vias if name.startswith(prefix)]
    if again:
        fail(f"vias already carry the prefix {prefix}: {', '.join(again[:5])}")
    taken = [name for name in vias.values() if name in vias]
    if taken:
        fail(f"a prefixed name is already a via: {', '.join(taken)}")

    # Names of instances, pins and nets must not be taken for vias
    names = set()
    section = None
    for line in lines[end + 1:]:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) >= 2 and words[-1] == ";":
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section and words[0] == "-" and len(words) > 1:
            names.add(words[1])
    clashes = sorted(names & set(vias))
    if clashes:
        fail(f"a via shares its name with an instance, pin or net: {', '.join(clashes[:5])}")

    # Definitions
    renamed = 0
    for number in range(start + 1, end):
        words = lines[number].split()
        if words and words[0] == "-":
            lines[number] = re.sub(r"^(\s*-\s+)(\S+)", lambda m: m.group(1) + vias[m.group(2)], lines[number], count=1)
            renamed += 1

    # Uses: a via in a route is a word of its own
    uses = 0
    token = re.compile(r"(?<!\S)(" + "|".join(re.escape(name) for name in sorted(vias, key=len, reverse=True)) + r")(?!\S)")
    section = None
    for number in range(end + 1, len(lines)):
        line = lines[number]
        words = line.split()
        if not words:
            continue
        if words[0] in ("PINS", "SPECIALNETS", "NETS") and words[-1] == ";":
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("PINS", "SPECIALNETS", "NETS"):
            section = None
            continue
        if section is None:
            continue
        found = token.subn(lambda m: vias[m.group(1)], line)
        if found[1]:
            lines[number] = found[0]
            uses += found[1]

    if not uses:
        fail(f"{arguments.source}: none of its {len(vias)} vias is used")
    with open(arguments.target, "w") as handle:
        handle.write("\n".join(lines))
    log(f"{arguments.target}: {renamed} vias renamed with the prefix {prefix}, {uses} uses")


if __name__ == "__main__":
    main()
