#!/usr/bin/env python3
"""Summary of the rake_slice hand-off views."""

import argparse
import csv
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


def read_log(path, faults):
    if not os.path.isfile(path):
        faults.append(f"{os.path.basename(path)} is missing")
        return ""
    with open(path) as handle:
        return handle.read()


def flat_slacks(path, faults):
    """Setup and hold slack of each port path in the flat timing, by port and check."""
    slacks = {}
    if not os.path.isfile(path):
        faults.append(f"{os.path.basename(path)} is missing")
        return slacks
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        try:
            slacks[(row["port"], row["check"])] = float(row["slack"])
        except (KeyError, TypeError, ValueError):
            faults.append(f"{os.path.basename(path)}: unreadable row {row}")
    if not rows:
        faults.append(f"{os.path.basename(path)} lists no port paths")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--logs", required=True, help="folder of the check logs and the flat port timing")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="largest difference in ps between a port's slack through a view and flat")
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

    # Compare port paths with flat timing
    for corner in ("ss", "ff"):
        text = read_log(os.path.join(arguments.logs, f"check_{corner}.log"), faults)
        for line in re.findall(r"^check: (?:lef|lib) .*$", text, re.M):
            log(f"{corner}: {line[len('check: '):]}")
        view = {}
        for line in text.splitlines():
            if not line.startswith("check: view "):
                continue
            row = re.match(r"^check: view (\S+) (setup|hold) slack (-?[\d.]+) ps$", line)
            if not row:
                faults.append(f"check_{corner}.log: unreadable line '{line}'")
                continue
            view[row.group(1, 2)] = float(row.group(3))
        flat = flat_slacks(os.path.join(arguments.logs, f"ports_{corner}.tsv"), faults)
        for key, flat_slack in flat.items():
            port, check = key
            if key not in view:
                faults.append(f"{corner}: the view gave no {check} slack at {port}")
                continue
            difference = view[key] - flat_slack
            log(f"{corner}: {check} at {port}: flat {flat_slack:.2f} ps, view {view[key]:.2f} ps, "
                f"difference {difference:+.2f} ps")
            if abs(difference) > arguments.tolerance:
                faults.append(f"{corner}: {check} at {port} differs from the flat timing by {difference:+.2f} ps "
                              f"(tolerance {arguments.tolerance:g} ps)")
        for key in sorted(set(view) - set(flat)):
            faults.append(f"{corner}: the view gave a {key[1]} slack at {key[0]} that the flat timing lacks")

    for fault in faults:
        log(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    log(f"{len(VIEWS)} views in {arguments.dir}")


if __name__ == "__main__":
    main()
