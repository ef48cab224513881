#!/usr/bin/env python3
"""Summary of a block's hand-off views."""

import argparse
import csv
import os
import re
import sys

CORNERS = ("ss", "ff")

# Commands a plain top SDC may use
SDC_COMMANDS = (
    "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis", "set_load",
    "set_timing_derate", "set_input_delay", "set_output_delay", "set_max_delay", "set_false_path",
)

# The corner at which each check of the top SDC must agree with flat timing
BINDING = {"setup": "ss", "hold": "ff"}

# Largest difference in ps between a port delay of a top SDC and the block's own. The top SDC
# rounds each delay to 0.1 ps.
PORT_TIME_LIMIT = 0.5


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


def longest_tree(path, faults):
    """Longest clock tree path of a timing view, at the smallest slew of its tables."""
    if not os.path.isfile(path):
        faults.append(f"{path} is missing")
        return 0.0
    with open(path) as handle:
        text = handle.read()
    delays = []
    for block in re.findall(r"timing_type : max_clock_tree_path;(.*?)\n\s*\}\s*\n\s*\}", text, re.S):
        delays += [float(first) for first in re.findall(r'values\("([-\d.]+)', block)]
    if not delays:
        faults.append(f"{os.path.basename(path)} has no max_clock_tree_path arc")
        return 0.0
    return max(delays)


def flat_rows(path, faults):
    """Rows of the flat port timing by port and check."""
    name = os.path.basename(path)
    if not os.path.isfile(path):
        faults.append(f"{name} is missing")
        return {}
    with open(path) as handle:
        rows = {(row["port"], row["check"]): row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        faults.append(f"{name} lists no ports")
    for key, row in rows.items():
        if row.get("slack") != "-":
            try:
                float(row["slack"]), float(row["pin_delay"])
            except (KeyError, TypeError, ValueError):
                faults.append(f"{name}: unreadable row {row}")
        elif row.get("far_end") != "no path" and not str(row.get("far_end")).startswith("constant "):
            faults.append(f"{name}: row without slack or reason {row}")
    return rows


def clocked_registers(path, faults):
    """Clocked register clock pins and all of them, from a flat timing log."""
    text = read_log(path, faults)
    found = re.findall(r"^flat: (\d+) of (\d+) register clock pins clocked at \w+$", text, re.M)
    if text and len(found) != 1:
        faults.append(f"{os.path.basename(path)} gives no count of clocked register clock pins")
    return tuple(int(number) for number in found[0]) if len(found) == 1 else None


def outcome(row):
    """Slack of a flat row, or the reason it has none."""
    return row["far_end"] if row["slack"] == "-" else float(row["slack"])


def timed_ports(path, label, faults):
    """Slack, 'no path' or 'constant V' by port and check from a read-back log."""
    text = read_log(path, faults)
    name = os.path.basename(path)
    results = {}
    for line in text.splitlines():
        row = re.match(rf"^check: {label} (\S+) (setup|hold) (.*)$", line)
        if not row:
            continue
        value = row.group(3)
        slack = re.match(r"^slack (-?[\d.]+) ps$", value)
        if slack:
            results[row.group(1, 2)] = float(slack.group(1))
        elif value == "no path" or re.match(r"^constant \S+$", value):
            results[row.group(1, 2)] = value
        else:
            faults.append(f"{name}: unreadable line '{line}'")
    if text and not re.search(rf"^check: {label} timed \d+ port checks$", text, re.M):
        faults.append(f"{name}: the read-back did not reach its end")
    return results


def plain_sdc_faults(path):
    """Reasons why a top SDC is not plain, generated SDC."""
    if not os.path.isfile(path):
        return [f"{path} is missing"]
    with open(path) as handle:
        lines = handle.read().splitlines()
    faults = []
    header = "\n".join(lines[:6])
    for words in ("Generated by flow/handoff/top_sdc.tcl", "from the routed layout", "Do not edit this file by hand"):
        if words not in header:
            faults.append(f"{os.path.basename(path)}: the header lacks '{words}'")
    commands = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        commands += 1
        if text.split()[0] not in SDC_COMMANDS or "$" in text or ";" in text:
            faults.append(f"{os.path.basename(path)} line {number} is not plain SDC: {text}")
    if not commands:
        faults.append(f"{os.path.basename(path)} holds no commands")
    return faults


def top_read_faults(path, label):
    """Faults in reading a top SDC back: warnings, unconstrained logic and loose ports."""
    name = os.path.basename(path)
    if not os.path.isfile(path):
        return [f"{name} is missing"]
    with open(path) as handle:
        text = handle.read()
    faults = []
    lines = text.splitlines()
    start = [i for i, line in enumerate(lines) if line.startswith(f"check: {label} reading ")]
    end = [i for i, line in enumerate(lines) if line.startswith(f"check: {label} read ")]
    if not start or not end:
        faults.append(f"{name}: the SDC was not read to its end")
    else:
        for line in lines[start[0] + 1:end[0]]:
            if re.search(r"warning|error", line, re.I):
                faults.append(f"{name}: reading the SDC gave '{line.strip()}'")
    if not re.search(rf"^check: {label} check_setup 1$", text, re.M):
        faults.append(f"{name}: check_setup found unconstrained or unclocked logic")
    loose = re.search(rf"^check: {label} unconstrained ports (\d+)(.*)$", text, re.M)
    if not loose:
        faults.append(f"{name}: no port count")
    elif loose.group(1) != "0":
        faults.append(f"{name}: {loose.group(1)} ports are unconstrained:{loose.group(2)}")
    return faults


def port_times(path, faults):
    """Delays from the clock pin at the ports by port and clock."""
    if not os.path.isfile(path):
        faults.append(f"{os.path.basename(path)} is missing")
        return {}
    with open(path) as handle:
        rows = {(row["port"], row["clock"]): row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        faults.append(f"{os.path.basename(path)} lists no port times")
    return rows


def compare_port_times(block, top, side):
    """Largest difference, mismatches and ports the block does not time, top SDC against the block's."""
    largest = (0.0, "no port")
    mismatches = []
    # An output that no path reaches in the block has no delay to read there
    untimed = sorted(port for port, clock in block if clock == "-")
    for key in sorted(set(block) | set(top)):
        if key[0] in untimed:
            continue
        ours = block.get(key, {}).get(side, "---")
        theirs = top.get(key, {}).get(side, "---")
        where = f"{key[0]} on {key[1]}"
        if ours == "---" and theirs == "---":
            continue
        if "---" in (ours, theirs):
            mismatches.append(f"{where}: block {ours}, top {theirs}")
            continue
        difference = float(theirs) - float(ours)
        if abs(difference) > abs(largest[0]):
            largest = (difference, where)
        if abs(difference) > PORT_TIME_LIMIT:
            mismatches.append(f"{where}: block {ours} ps, top {theirs} ps")
    return largest, mismatches, untimed


def allowance(kind, corner, row, other, tolerance, tree):
    """Smallest and largest difference allowed at a port, and the rule in words."""
    if row["kind"] == "bound":
        # A set_max_delay bound ignores the clock latency that the views' check arcs contain
        low = -tolerance if kind == "view" or BINDING[row["check"]] == corner else float("-inf")
        return low, tolerance + tree, f"bound, may be up to {tree:.1f} ps optimistic"
    if kind == "view" or BINDING[row["check"]] == corner:
        return -tolerance, tolerance, "must agree"
    if row["direction"] == "output":
        move = abs(float(row["pin_delay"]) - float(other["pin_delay"])) if other and other["slack"] != "-" else 0.0
        return float("-inf"), tolerance + move, f"may be up to {move:.1f} ps optimistic"
    return float("-inf"), tolerance, "must not be optimistic"


def by_port(items):
    """'port check' items as 'port (check, check)', one entry a port."""
    checks = {}
    for item in items:
        port, check = item.rsplit(" ", 1)
        checks.setdefault(port, []).append(check)
    return ", ".join(f"{port} ({', '.join(sorted(checks[port], reverse=True))})" for port in sorted(checks))


def compare(kind, mode, corner, flat, other_corner, timed, tolerance, tree, faults, table):
    """Compare a read-back with the flat timing at every port row; log and return a summary."""
    where = f"{kind} {mode} {corner}"
    largest = {}
    bounds = []
    untimed = []
    view_only = []
    constants = set()
    for key, row in sorted(flat.items()):
        port, check = key
        flat_value = outcome(row)
        value = timed.get(key)
        if value is None:
            faults.append(f"{where}: the read-back gave nothing for {check} at {port}")
            continue
        if isinstance(flat_value, str):
            if flat_value.startswith("constant "):
                constants.add(port)
                if value != flat_value:
                    faults.append(f"{where}: {port} is {flat_value} flat, {value} through the view")
            elif isinstance(value, float):
                view_only.append(f"{port} {check}")
                table.append([kind, mode, corner, port, check, "no path", f"{value:.2f}", "-", "view only"])
                faults.append(f"{where}: {check} at {port} has no path flat and slack {value:.2f} ps through the view")
            else:
                untimed.append(f"{port} {check}")
                table.append([kind, mode, corner, port, check, "no path", value, "-", "no path in either"])
            continue
        if not isinstance(value, float):
            faults.append(f"{where}: {check} at {port} has a path flat (slack {flat_value:.2f} ps) and {value} "
                          f"through the view")
            continue
        difference = value - flat_value
        low, high, rule = allowance(kind, corner, row, other_corner.get(key), tolerance, tree)
        table.append([kind, mode, corner, port, check, f"{flat_value:.2f}", f"{value:.2f}", f"{difference:+.2f}", rule])
        if row["kind"] == "bound":
            bounds.append(f"{port} {check} {difference:+.2f}")
        else:
            group = (check, "must agree" if rule == "must agree" else "other corner")
            if group not in largest or abs(difference) > abs(largest[group][0]):
                largest[group] = (difference, port)
        if not low <= difference <= high:
            faults.append(f"{where}: {check} at {port} is {difference:+.2f} ps off the flat timing "
                          f"({flat_value:.2f} ps) and {rule}, within {tolerance:g} ps")
    compared = sum(1 for row in flat.values() if row["slack"] != "-")
    ports = len({port for port, check in flat})
    log(f"{where}: {ports} ports, {compared} port checks compared, {len(constants)} ports held constant "
        f"({' '.join(sorted(constants))})")
    for (check, rule), (difference, port) in sorted(largest.items()):
        log(f"{where}: {check}, largest difference {difference:+.2f} ps at {port} ({rule})")
    if bounds:
        log(f"{where}: set_max_delay bounds, allowed up to {tree:.1f} ps optimistic: {', '.join(bounds)}")
    if untimed:
        log(f"{where}: no path flat or through the view: {by_port(untimed)}")
    if view_only:
        log(f"{where}: no path flat, a path through the view: {by_port(view_only)}")
    return compared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--name", required=True, help="the block's cell name, which names its DEF and SPEF files")
    parser.add_argument("--logs", required=True, help="folder of the check logs and the flat port timing")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="largest difference in ps between a port's slack through a view and flat")
    parser.add_argument("--views", nargs="+", required=True, help="files that the hand-off folder must hold")
    parser.add_argument("--modes", nargs="+", required=True, help="modes with timing views and a top SDC")
    parser.add_argument("--top", action="append", default=[], help="MODE=FILE, the top SDC that was read back")
    parser.add_argument("--lib", action="append", default=[], help="MODE:CORNER=FILE, the view that was read back")
    arguments = parser.parse_args()
    faults = []
    tops = dict(item.split("=", 1) for item in arguments.top)
    libs = dict(item.split("=", 1) for item in arguments.lib)

    # Every view is there
    for view in arguments.views:
        path = os.path.join(arguments.dir, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{view} is missing or empty")

    # Every net with wires is in each SPEF
    total, routed = routed_nets(os.path.join(arguments.dir, f"{arguments.name}.def"))
    for corner in CORNERS:
        count = spef_nets(os.path.join(arguments.dir, f"{arguments.name}_{corner}.spef"))
        log(f"spef {corner}: {count} nets, {routed} of the DEF's {total} nets have wires")
        if count != routed:
            faults.append(f"{arguments.name}_{corner}.spef has {count} nets, the DEF {routed} with wires")

    # Every mode clocks as many registers as the functional one
    # A mode that clocks fewer has lost a clock edge somewhere, and its ports behind the
    # lost registers are not timed flat.
    if "func" not in arguments.modes:
        faults.append("no functional mode to count clocked registers against")
    for corner in CORNERS:
        counts = {mode: clocked_registers(os.path.join(arguments.logs, f"flat_{mode}_{corner}.log"), faults)
                  for mode in arguments.modes}
        functional = counts.get("func")
        for mode, count in counts.items():
            if count is None:
                continue
            log(f"flat {mode} {corner}: {count[0]} of {count[1]} register clock pins clocked")
            if functional and count[0] < functional[0]:
                faults.append(f"flat {mode} {corner}: {count[0]} register clock pins clocked, "
                              f"{functional[0]} in the functional mode")

    table = []
    compared = 0
    for mode in arguments.modes:
        if mode not in tops:
            faults.append(f"no top SDC given for {mode}")
            continue
        log(f"top {mode}: {tops[mode]}")
        faults.extend(plain_sdc_faults(tops[mode]))
        flat = {corner: flat_rows(os.path.join(arguments.logs, f"ports_{mode}_{corner}.tsv"), faults)
                for corner in CORNERS}

        for corner in CORNERS:
            other = flat["ff" if corner == "ss" else "ss"]
            key = f"{mode}:{corner}"
            if key not in libs:
                faults.append(f"no timing view given for {mode} at {corner}")
                continue
            tree = longest_tree(libs[key], faults)
            view_log = os.path.join(arguments.logs, f"check_view_{mode}_{corner}.log")
            top_log = os.path.join(arguments.logs, f"check_top_{mode}_{corner}.log")
            text = read_log(view_log, faults)
            for line in re.findall(r"^check: lef .*$", text, re.M):
                log(f"{mode} {corner}: {line[len('check: '):]}")
            for line in re.findall(r"^check: lib .*$", text, re.M):
                log(f"{mode} {corner}: {line[len('check: '):]}, longest clock tree path {tree:.1f} ps")

            # Compare the view with flat timing, with the flat port delays
            timed = timed_ports(view_log, f"view {mode}", faults)
            compared += compare("view", mode, corner, flat[corner], other, timed, arguments.tolerance, tree,
                                faults, table)

            # Compare the top SDC read on the view with flat timing
            # At the corner where a check binds, the top SDC must agree with flat timing. At the
            # other corner it may be pessimistic. An output may be optimistic there by as much as
            # its delay from the clock pin moves between the corners, because the file has one
            # number per bound.
            faults.extend(top_read_faults(top_log, f"top {mode}"))
            timed = timed_ports(top_log, f"top {mode}", faults)
            compared += compare("top", mode, corner, flat[corner], other, timed, arguments.tolerance, tree,
                                faults, table)

        # Compare every port delay with the block's constraints
        # Counted from the clock pin, the -max delays must be the block's own at SS and the -min
        # delays the block's own at FF.
        for corner, side in (("ss", "max"), ("ff", "min")):
            block = port_times(os.path.join(arguments.logs, f"block_times_{mode}_{corner}.tsv"), faults)
            ours = port_times(os.path.join(arguments.logs, f"top_times_{mode}_{corner}.tsv"), faults)
            largest, mismatches, untimed = compare_port_times(block, ours, side)
            log(f"top {mode} {corner}: -{side} delays of {len(block)} ports against the block's, largest difference "
                f"{largest[0]:+.2f} ps at {largest[1]}")
            if untimed:
                log(f"top {mode} {corner}: not compared, no path in the block's own timing: {' '.join(untimed)}")
            if mismatches:
                faults.append(f"top {mode} {corner}: {len(mismatches)} -{side} port delays differ from the block's "
                              f"constraints by more than {PORT_TIME_LIMIT:g} ps, first {mismatches[0]}")

    # Keep every comparison
    path = os.path.join(arguments.logs, "comparison.tsv")
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["kind", "mode", "corner", "port", "check", "flat", "view", "difference", "rule"])
        writer.writerows(table)
    log(f"{compared} port checks compared with flat timing, every one in {path}")

    for fault in faults:
        log(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    log(f"{len(arguments.views)} views in {arguments.dir}")


if __name__ == "__main__":
    main()
