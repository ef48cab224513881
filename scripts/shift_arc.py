#!/usr/bin/env python3
"""Copy of a timing view with one arc moved."""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def log(message):
    print(f"shift_arc: {message}", flush=True)


def fail(message):
    print(f"shift_arc: ERROR: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def shift_row(line, shift):
    """The same table row with every number in its quoted strings moved by shift."""
    def move(string):
        return NUMBER.sub(lambda number: format(round(float(number.group(0)) + shift, 6), ".10g"), string.group(0))
    return re.sub(r'"[^"]*"', move, line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="timing view to copy")
    parser.add_argument("--pin", required=True, help="pin whose arc is moved")
    parser.add_argument("--type", required=True, help="timing_type of the arc, such as setup_rising")
    parser.add_argument("--shift", type=float, required=True, help="amount added to every table value, in the view's unit")
    parser.add_argument("--out", required=True, help="copy to write")
    arguments = parser.parse_args()

    with open(arguments.lib) as handle:
        lines = handle.read().split("\n")

    # Find the pin's timing groups and the one of the given type
    pin_start = None
    for number, line in enumerate(lines):
        if re.match(rf'^\s*pin\("{re.escape(arguments.pin)}"\)\s*\{{', line):
            pin_start = number
            break
    if pin_start is None:
        fail(f"no pin {arguments.pin} in {arguments.lib}")

    depth = 0
    group_start = None
    group_depth = None
    arcs = []
    for number in range(pin_start, len(lines)):
        line = lines[number]
        if re.match(r"^\s*timing\(\)\s*\{", line):
            group_start, group_depth = number, depth
        if group_start is not None and re.match(rf"^\s*timing_type\s*:\s*{re.escape(arguments.type)}\s*;", line):
            arcs.append(group_start)
        depth += line.count("{") - line.count("}")
        if group_start is not None and depth == group_depth:
            if arcs and arcs[-1] == group_start:
                arcs[-1] = (group_start, number)
            group_start = None
        if depth == 0:
            break
    if len(arcs) != 1 or not isinstance(arcs[0], tuple):
        fail(f"{arguments.pin} has {len(arcs)} {arguments.type} arcs in {arguments.lib}, not one")
    start, end = arcs[0]

    # Move every table row of that arc
    # A table starts at values( and its rows continue up to the closing parenthesis.
    rows = 0
    in_values = False
    for number in range(start, end + 1):
        line = lines[number]
        if re.match(r"^\s*values\(", line):
            in_values = True
        if in_values:
            lines[number] = shift_row(line, arguments.shift)
            rows += 1
            if ");" in line:
                in_values = False
    if not rows:
        fail(f"the {arguments.type} arc of {arguments.pin} has no table")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    log(f"{arguments.type} arc of {arguments.pin} moved by {arguments.shift:g} in {rows} table rows, "
        f"lines {start + 1} to {end + 1}; wrote {arguments.out}")


if __name__ == "__main__":
    main()
