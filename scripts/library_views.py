#!/usr/bin/env python3
"""Definitions in the blocks' hand-off views."""

import argparse
import collections
import gzip
import io
import os
import re
import sys

MACRO = re.compile(rb"^MACRO\s+(\S+)\s*$")
LIBRARY = re.compile(rb'^\s*library\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{\s*$')
CELL = re.compile(rb'^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{\s*$')
MODULE = re.compile(rb"^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\(.*|;.*|#.*)?$")
SPEF_DESIGN = re.compile(rb'^\*DESIGN\s+"([^"]+)"\s*$')
DEF_DESIGN = re.compile(rb"^DESIGN\s+(\S+)\s*;\s*$")

# Header keywords of a SPEF file
SPEF_HEADER = (b"*SPEF", b"*DESIGN", b"*DATE", b"*VENDOR", b"*PROGRAM", b"*VERSION", b"*DESIGN_FLOW",
               b"*DIVIDER", b"*DELIMITER", b"*BUS_DELIMITER", b"*T_UNIT", b"*C_UNIT", b"*R_UNIT", b"*L_UNIT")

KIND_NAMES = {"lef": "LEF", "lib": "Liberty", "v": "netlist", "spef": "SPEF", "def": "DEF"}

failures = []


def log(message):
    print(f"library_check: {message}", flush=True)


def fail(message):
    failures.append(message)
    log(f"FAIL {message}")


def read(path):
    with open(path, "rb") as handle:
        data = handle.read()
    return gzip.decompress(data) if path.endswith(".gz") else data


def lines_matching(data, start):
    """Lines that begin, after blanks, with the given word."""
    return re.findall(rb"^[ \t]*" + start + rb"\b.*$", data, re.M)


def lef_macros(path, data):
    data = re.sub(rb"^PROPERTYDEFINITIONS\b.*?^END PROPERTYDEFINITIONS\b", b"", data, flags=re.S | re.M)
    names = []
    for line in lines_matching(data, rb"MACRO"):
        match = MACRO.match(line)
        if not match:
            fail(f"{path}: cannot read the line {line.decode(errors='replace').strip()!r}")
            continue
        name = match.group(1)
        names.append(name.decode())
        if not re.search(rb"^END\s+" + re.escape(name) + rb"\s*$", data, re.M):
            fail(f"{path}: macro {name.decode()} has no END line")
    return names


def liberty_cells(path, data):
    libraries = []
    for line in lines_matching(data, rb"library"):
        match = LIBRARY.match(line)
        if not match:
            fail(f"{path}: cannot read the line {line.decode(errors='replace').strip()!r}")
            continue
        libraries.append(match.group(1).decode())
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups, where one is expected")
    names = []
    for line in lines_matching(data, rb"cell"):
        match = CELL.match(line)
        if not match:
            fail(f"{path}: cannot read the line {line.decode(errors='replace').strip()!r}")
            continue
        names.append(match.group(1).decode())
    return (libraries[0] if libraries else None), names


def netlist_modules(path, data):
    names = []
    for line in lines_matching(data, rb"module"):
        match = MODULE.match(line)
        if not match:
            fail(f"{path}: cannot read the line {line.decode(errors='replace').strip()[:80]!r}")
            continue
        names.append(match.group(1).decode())
    ends = len(lines_matching(data, rb"endmodule"))
    if ends != len(names):
        fail(f"{path}: {len(names)} module lines and {ends} endmodule lines")
    return names


def spef_designs(path, data):
    names = []
    for line in io.BytesIO(data):
        line = line.strip()
        if not line or line.startswith(b"//"):
            continue
        if line.startswith((b"*NAME_MAP", b"*PORTS", b"*POWER_NETS", b"*GROUND_NETS", b"*D_NET")):
            break
        keyword = line.split()[0]
        if keyword not in SPEF_HEADER:
            fail(f"{path}: cannot read the header line {line.decode(errors='replace')!r}")
            continue
        if keyword == b"*DESIGN":
            match = SPEF_DESIGN.match(line)
            if not match:
                fail(f"{path}: cannot read the line {line.decode(errors='replace')!r}")
                continue
            names.append(match.group(1).decode())
    return names


def def_designs(path, data):
    header = data.split(b"\nCOMPONENTS", 1)[0]
    names = []
    for line in lines_matching(header, rb"DESIGN"):
        match = DEF_DESIGN.match(line.strip())
        if not match:
            fail(f"{path}: cannot read the line {line.decode(errors='replace').strip()!r}")
            continue
        names.append(match.group(1).decode())
    return names


def plural(count, word):
    return f"{count:,} {word}" + ("" if count == 1 else "s")


def listing(names, limit=4):
    shown = ", ".join(names[:limit])
    return f" ({shown}{', ...' if len(names) > limit else ''})" if names else ""


def count_file(path, kind):
    """Definitions in one file, as (library name, names)."""
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
        return None, None
    data = read(path)
    if kind == "lef":
        return None, lef_macros(path, data)
    if kind == "lib":
        return liberty_cells(path, data)
    if kind == "v":
        return None, netlist_modules(path, data)
    if kind == "spef":
        return None, spef_designs(path, data)
    return None, def_designs(path, data)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", nargs=2, action="append", required=True, metavar=("BLOCK", "CELL"),
                        help="a block and its cell name")
    parser.add_argument("--view", nargs=3, action="append", required=True, metavar=("BLOCK", "KIND", "PATH"),
                        help="a block's view: lef, def, v, spef:CORNER or lib:MODE:CORNER")
    parser.add_argument("--kit-lef", nargs="+", default=[], help="cell and memory LEFs of the kit")
    parser.add_argument("--kit-lib", nargs=2, action="append", default=[], metavar=("CORNER", "PATH"),
                        help="a cell or memory library of the kit at a corner")
    parser.add_argument("--pair", nargs="+", required=True, help="modes that two blocks or more have")
    args = parser.parse_args()

    cells = dict(args.cell)
    blocks = list(cells)
    if len(blocks) < 2:
        sys.exit("library_check: two blocks or more are needed")

    # Count the blocks' views
    defined = collections.defaultdict(list)
    library_names = {}
    files = 0
    totals = collections.Counter()
    for block, kind, path in args.view:
        base = kind.split(":")[0]
        library, names = count_file(path, base)
        if names is None:
            continue
        files += 1
        totals[base] += len(names)
        label = f"{block} {KIND_NAMES[base]} {os.path.basename(path)}"
        if base == "lib":
            library_names[(block, kind)] = (library, names, path)
            log(f"{label} ({kind[4:]}): library {library}, {plural(len(names), 'cell')}{listing(names)}")
        else:
            word = {"lef": "macro", "v": "module", "spef": "design", "def": "design"}[base]
            log(f"{label}: {plural(len(names), word)}{listing(names)}")
        for name, count in collections.Counter(names).items():
            if count > 1:
                fail(f"{block} {os.path.basename(path)} defines {name} {count} times")
        if cells[block] not in names:
            fail(f"{block} {os.path.basename(path)} does not define the block's cell {cells[block]}")
        for name in set(names):
            defined[name].append((block, base, path))

    # Count the kit's views
    kit_defined = collections.defaultdict(list)
    for path in args.kit_lef:
        _, names = count_file(path, "lef")
        if names is None:
            continue
        files += 1
        totals["kit lef"] += len(names)
        log(f"kit LEF {os.path.basename(path)}: {plural(len(names), 'macro')}")
        for name in names:
            kit_defined[name].append(("lef", path))
    kit_libraries = collections.defaultdict(list)
    for corner, path in args.kit_lib:
        library, names = count_file(path, "lib")
        if names is None:
            continue
        files += 1
        totals["kit lib"] += len(names)
        log(f"kit Liberty {os.path.basename(path)} ({corner}): library {library}, {plural(len(names), 'cell')}")
        kit_libraries[corner].append((library, names, path))
        for name in names:
            kit_defined[name].append(("lib", path))

    # Compare the top cells
    for index, first in enumerate(blocks):
        for second in blocks[index + 1:]:
            if cells[first] == cells[second]:
                fail(f"the top cells share the name {cells[first]}: the {first} block and the {second} block")

    # Look for a cell of one block in another's views
    for name, places in sorted(defined.items()):
        owners = [block for block in blocks if any(owner == block for owner, _, _ in places)]
        if len(owners) > 1:
            where = []
            for owner in owners:
                paths = [os.path.basename(path) for block, _, path in places if block == owner]
                shown = ", ".join(paths) if len(paths) <= 3 else f"{len(paths)} files ({', '.join(paths[:3])}, ...)"
                where.append(f"the {owner} block's {shown}")
            count = {2: "two", 3: "three"}.get(len(owners), str(len(owners)))
            fail(f"{name} is defined in the views of {count} blocks: {' and '.join(where)}")

    # Look for block cells that the kit defines too
    for name, places in sorted(defined.items()):
        if name in kit_defined:
            block, _, path = places[0]
            fail(f"{name} of the {block} block ({os.path.basename(path)}) is defined in the kit's "
                 f"{os.path.basename(kit_defined[name][0][1])}")

    # Check the macros that every session reads
    lef_names = collections.Counter()
    for name, places in defined.items():
        lef_names[name] += sum(1 for _, base, _ in places if base == "lef")
    for name, places in kit_defined.items():
        lef_names[name] += sum(1 for kind, _ in places if kind == "lef")
    doubled = sorted(name for name, count in lef_names.items() if count > 1)
    if doubled:
        fail(f"LEF macros defined more than once across the LEFs that a session reads: {', '.join(doubled[:10])}")
    log(f"LEFs of a session: {plural(sum(lef_names.values()), 'macro')}, each defined once" if not doubled else
        f"LEFs of a session: {plural(len(doubled), 'macro')} defined more than once")

    # Check the libraries that each session reads
    # A session links the blocks that have views of its mode.
    corners = sorted({kind.split(":")[2] for _, kind, _ in args.view if kind.startswith("lib:")})
    modes = {block: {kind.split(":")[1] for b, kind, _ in args.view if b == block and kind.startswith("lib:")}
             for block in blocks}
    for mode in args.pair:
        holders = [block for block in blocks if mode in modes[block]]
        if len(holders) < 2:
            fail(f"mode {mode} is paired, but only {plural(len(holders), 'block')} has views of it")
        for corner in corners:
            session = [(library, names, path) for library, names, path in kit_libraries[corner]]
            for block in holders:
                entry = library_names.get((block, f"lib:{mode}:{corner}"))
                if entry is None:
                    fail(f"{block} has no {mode} view at {corner}")
                else:
                    session.append(entry)
            libraries = collections.Counter(library for library, _, _ in session if library)
            cell_counts = collections.Counter(name for _, names, _ in session for name in names)
            for library, count in sorted(libraries.items()):
                if count > 1:
                    fail(f"{mode} {corner}: library name {library} is given by {count} files")
            doubled = sorted(name for name, count in cell_counts.items() if count > 1)
            if doubled:
                fail(f"{mode} {corner}: cells defined by more than one library: {', '.join(doubled[:10])}")
            log(f"{mode} {corner} session libraries: {plural(len(session), 'file')}, "
                f"{plural(len(libraries), 'library name')}, {plural(sum(cell_counts.values()), 'cell')}, "
                f"{plural(len(doubled), 'cell')} defined twice")

    # Report the modes of one block alone
    for block in blocks:
        for mode in sorted(modes[block]):
            if mode not in args.pair:
                log(f"{block} {mode} views counted, not paired: no other block has a {mode} mode")

    log(f"read {plural(files, 'file')}: {totals['lef']} block LEF macros, {totals['lib']} block Liberty cells, "
        f"{totals['v']} netlist modules, {totals['spef']} SPEF designs, {totals['def']} DEF designs, "
        f"{totals['kit lef']:,} kit LEF macros, {totals['kit lib']:,} kit Liberty cells")
    log(f"views {'FAIL, ' + plural(len(failures), 'failure') if failures else 'pass'}")
    log("views done")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
