#!/usr/bin/env python3
"""Cells of a routed rake_slice layout against the approved list."""

import argparse
import os
import re
import sys

# Rules
#   approved  every instance's master is on the approved list that scripts/cell_list.py wrote
#             (allowed.txt), or is one of the design's macros
#   slvt      SLVT cells are at most --slvt-max of the logic cell instances (fill, decap and
#             taps aside, whose flavor follows the rows)
#   hold      hold buffers (instances named by the hold repair) take under --hold-max of the
#             standard-cell area, fill, decap and taps left out

MACRO_MASTERS = ("fakeram7_256x256", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_128x64")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MUTATIONS = {
    "barred": "give the first INVx1 the barred master INVxp33",
    "slvt": "turn every second standard cell into its SLVT flavor",
    "hold": "name buffers, then other cells, as hold buffers until they cover 11% of the cell area",
}


def log(message):
    print(f"check_cells: {message}", flush=True)


def read_components(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        log(f"ERROR: no COMPONENTS in {path}")
        sys.exit(1)
    components = []
    for statement in match.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if head:
            components.append([head.group(1).replace("\\", ""), head.group(2)])
    return components


def read_sizes(platform):
    sizes = {}
    for flavor in ("L", "R", "SL"):
        name = None
        for line in open(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef")):
            start = re.match(r"\s*MACRO\s+(\S+)", line)
            if start:
                name = start.group(1)
            size = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if size and name:
                sizes[name] = float(size.group(1)) * float(size.group(2))
                name = None
    return sizes


def mutate(components, sizes, name):
    log(f"mutation '{name}': {MUTATIONS[name]}")
    if name == "barred":
        first = next(c for c in components if c[1].startswith("INVx1_"))
        first[1] = re.sub(r"^INVx1_", "INVxp33_", first[1])
    elif name == "slvt":
        for index, component in enumerate(components):
            if index % 2 == 0 and re.search(r"_ASAP7_75t_[LR]$", component[1]) and not PHYSICAL.match(component[1]):
                component[1] = re.sub(r"_[LR]$", "_SL", component[1])
    elif name == "hold":
        logic = [c for c in components if c[1] in sizes and not PHYSICAL.match(c[1])]
        total = sum(sizes[c[1]] for c in logic)
        covered = 0.0
        for component in sorted(logic, key=lambda c: not c[1].startswith("BUF")):
            if covered >= 0.11 * total:
                break
            component[0] = "hold" + component[0]
            covered += sizes[component[1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", required=True, help="folder with allowed.txt from scripts/cell_list.py")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--slvt-max", type=float, default=0.32)
    parser.add_argument("--hold-max", type=float, default=0.10)
    parser.add_argument("--hold-pattern", default=r"^hold\d*",
                        help="instance names that the hold repair gives its buffers")
    parser.add_argument("--mutate", choices=sorted(MUTATIONS), help="break one rule on purpose; the check must fail")
    arguments = parser.parse_args()

    # Read the layout and the lists
    log(f"reading {arguments.def_file}")
    components = read_components(arguments.def_file)
    allowed = set(open(os.path.join(arguments.cells, "allowed.txt")).read().split())
    sizes = read_sizes(arguments.platform)
    if arguments.mutate:
        mutate(components, sizes, arguments.mutate)
    faults = []

    # Check every master against the approved list
    barred = {}
    for name, master in components:
        if master not in allowed and master not in MACRO_MASTERS:
            barred.setdefault(master, []).append(name)
    for master, names in sorted(barred.items()):
        faults.append(f"{len(names)} instances of {master}, which is not approved (first {names[0]})")
    log(f"approved: {len(components)} instances, {sum(len(n) for n in barred.values())} on masters off the list")

    # Check the share of SLVT cells
    cells = [(name, master) for name, master in components if master not in MACRO_MASTERS]
    logic = [(name, master) for name, master in cells if not PHYSICAL.match(master)]
    slvt = sum(1 for _, master in logic if master.endswith("_SL"))
    share = slvt / len(logic)
    log(f"slvt: {slvt} of {len(logic)} logic cell instances ({100 * share:.1f}%, limit {100 * arguments.slvt_max:.0f}%), "
        f"{len(cells) - len(logic)} fill, decap and tap cells aside")
    if share > arguments.slvt_max:
        faults.append(f"SLVT cells are {100 * share:.1f}% of the instances")

    # Check the area of the hold buffers
    hold = re.compile(arguments.hold_pattern)
    missing = sorted({master for _, master in logic if master not in sizes})
    if missing:
        faults.append(f"no LEF size for {', '.join(missing[:5])}")
    cell_area = sum(sizes.get(master, 0.0) for _, master in logic)
    hold_cells = [(name, master) for name, master in logic if hold.match(name)]
    hold_area = sum(sizes.get(master, 0.0) for _, master in hold_cells)
    log(f"hold: {len(hold_cells)} hold buffers of {hold_area:.1f} um2 in {cell_area:.1f} um2 of cells "
        f"({100 * hold_area / cell_area:.1f}%, limit {100 * arguments.hold_max:.0f}%)")
    if hold_area >= arguments.hold_max * cell_area:
        faults.append(f"hold buffers take {100 * hold_area / cell_area:.1f}% of the cell area")

    for fault in faults:
        log(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    log("cell rules hold")


if __name__ == "__main__":
    main()
