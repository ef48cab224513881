#!/usr/bin/env python3
"""Summary of the rake_slice hand-off views."""

import argparse
import os
import re
import sys

VIEWS = (
    "rake_slice.gds", "rake_slice.def", "rake_slice.v", "rake_slice.lef",
    "rake_slice_ss.lib", "rake_slice_ff.lib", "rake_slice_ss.spef", "rake_slice_ff.spef",
    "rake_slice_func.sdc", "rake_slice_scan_shift.sdc", "pin_order.tcl", "cell_list.txt",
)


def log(message):
    print(f"check_handoff: {message}", flush=True)


def routed_nets(def_path):
    """Nets of the DEF, and those of them that have wires."""
    total = routed = 0
    in_nets = False
    current = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            if line.startswith("    - "):
                total += 1
                current = False
            if not current and "ROUTED" in line:
                current = True
                routed += 1
    return total, routed


def spef_nets(path):
    count = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--logs", required=True, help="folder of the check logs")
    arguments = parser.parse_args()
    faults = []

    # Every view is there
    for view in VIEWS:
        path = os.path.join(arguments.dir, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{view} is missing or empty")

    # Every net with wires is in each SPEF
    total, routed = routed_nets(os.path.join(arguments.dir, "rake_slice.def"))
    for corner in ("ss", "ff"):
        count = spef_nets(os.path.join(arguments.dir, f"rake_slice_{corner}.spef"))
        log(f"spef {corner}: {count} nets, {routed} of the DEF's {total} nets have wires")
        if count != routed:
            faults.append(f"rake_slice_{corner}.spef has {count} nets, the DEF {routed} with wires")

    # Collect the read-back lines
    for corner in ("ss", "ff"):
        text = open(os.path.join(arguments.logs, f"check_{corner}.log")).read()
        for line in re.findall(r"^check: (?:lef|lib) .*$", text, re.M):
            log(f"{corner}: {line[len('check: '):]}")
        arcs = 0
        check = None
        for line in text.splitlines():
            heading = re.match(r"^(max_delay/setup|min_delay/hold) group (\S+)", line)
            if heading:
                check = f"{heading.group(1).split('/')[1]} on {heading.group(2)}"
                continue
            row = re.match(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)", line)
            if row and check:
                endpoint, required, arrival = row.group(1, 2, 3)
                log(f"{corner}: {check} at {endpoint.split('/')[-1]}: required {required} ps, arrival {arrival} ps")
                arcs += 1
        if arcs != 8:
            faults.append(f"the {corner} read-back reported {arcs} arcs, not 8")

    for fault in faults:
        log(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    log(f"{len(VIEWS)} views in {arguments.dir}")


if __name__ == "__main__":
    main()
