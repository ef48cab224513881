#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Text between the brace that opens after start and its partner."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    raise ValueError("unbalanced braces")


def groups(body, kind):
    """(argument, body) of every group of a kind directly or deeper inside a body."""
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*([^)]*?)\s*\)\s*\{{", body):
        found.append((match.group(1).strip('"'), group_body(body, match.start())))
    return found


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(text):
    text = text.replace("!", "~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\s+", " ", text).strip()


def edge(condition):
    """Sensitivity and test of an asynchronous clear or preset."""
    condition = condition.strip()
    match = re.fullmatch(r"\(?\s*!\s*(\w+)\s*\)?", condition)
    if match:
        return f"negedge {match.group(1)}", f"!{match.group(1)}"
    match = re.fullmatch(r"\(?\s*(\w+)\s*\)?", condition)
    if match:
        return f"posedge {match.group(1)}", match.group(1)
    raise ValueError(f"clear or preset '{condition}' is not a single pin")


def table_values(body, kind):
    values = []
    for _, table in groups(body, kind):
        match = re.search(r"\bvalues\s*\((.*?)\)\s*;", table, re.S)
        if match:
            values += [float(v) for v in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", match.group(1))]
    return values


def output_delay(name, pin, pin_body, picoseconds):
    """Smallest delay of an output's clock and data arcs, in ps."""
    values = []
    for _, timing in groups(pin_body, "timing"):
        if attribute(timing, "timing_type") in (None, "rising_edge", "falling_edge", "combinational"):
            values += table_values(timing, "cell_rise") + table_values(timing, "cell_fall")
    if not values:
        raise ValueError(f"{name}: output {pin} has no clock or data arc to take a delay from")
    return min(values) * picoseconds


def model(name, body, picoseconds=None):
    pins = []
    for pin, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins.append((pin, direction, attribute(pin_body, "function")))
    lines = [f"module {name} ({', '.join(p for p, _, _ in pins)});"]
    for pin, direction, _ in pins:
        lines.append(f"  {direction} {pin};")

    if attribute(body, "clock_gating_integrated_cell"):
        # latch the enables while the clock is low, and gate the clock with them
        inputs = {p for p, d, _ in pins if d == "input"}
        enables = " | ".join(sorted(inputs - {"CLK"}))
        lines += ["  reg IQ;", "  always_latch if (!CLK) IQ = " + enables + ";", "  assign GCLK = CLK & IQ;"]
        lines.append("endmodule")
        return "\n".join(lines)

    for (variables, ff_body) in groups(body, "ff"):
        state, inverse = [v.strip() for v in variables.split(",")]
        clock = attribute(ff_body, "clocked_on")
        next_state = expression(attribute(ff_body, "next_state"))
        clear = attribute(ff_body, "clear")
        preset = attribute(ff_body, "preset")
        events = [f"posedge {clock}"] if re.fullmatch(r"\w+", clock) else None
        if events is None:
            raise ValueError(f"{name}: clock '{clock}' is not a single pin")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        branches = []
        if clear:
            sense, test = edge(clear)
            events.append(sense)
            branches.append(f"if ({test}) {state} <= 1'b0;")
        if preset:
            sense, test = edge(preset)
            events.append(sense)
            branches.append(f"if ({test}) {state} <= 1'b1;")
        branches.append(f"{state} <= {next_state};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(branches))

    for (variables, latch_body) in groups(body, "latch"):
        state, inverse = [v.strip() for v in variables.split(",")]
        enable = expression(attribute(latch_body, "enable"))
        data = expression(attribute(latch_body, "data_in"))
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always_latch if ({enable}) {state} = {data};")

    # Delay only the outputs of flops and latches. The clock tree stays ideal, so the only skew
    # between registers is the one a testbench sets at the clock ports.
    sequential = bool(groups(body, "ff") or groups(body, "latch"))
    pin_bodies = dict(groups(body, "pin"))
    for pin, direction, function in pins:
        if direction == "output":
            if function is None:
                raise ValueError(f"{name}: output {pin} has no function")
            value = {"0": "1'b0", "1": "1'b1"}.get(function, expression(function))
            delay = ""
            if picoseconds and sequential:
                delay = f"#{output_delay(name, pin, pin_bodies[pin], picoseconds):.1f}ps "
            lines.append(f"  assign {delay}{pin} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of Liberty cells")
    parser.add_argument("--cells", required=True, help="cell names, one a line")
    parser.add_argument("--clock-to-output", action="store_true",
                        help="delay each flop and latch output by the smallest value of its arcs' tables")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    wanted = {line.strip() for line in open(args.cells) if line.strip()}
    written = {}
    for path in args.libraries:
        text = read_text(path)
        picoseconds = None
        if args.clock_to_output:
            unit = re.search(r"\btime_unit\s*:\s*\"?1(ps|ns)\"?\s*;", text)
            if not unit:
                raise ValueError(f"{path}: no time_unit of 1ps or 1ns")
            picoseconds = 1.0 if unit.group(1) == "ps" else 1000.0
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in written:
                written[name] = model(name, group_body(text, match.start()), picoseconds)
    with open(args.output, "w") as out:
        timing = ", flop and latch outputs delayed" if args.clock_to_output else ""
        out.write(f"// generated by scripts/cell_models.py from Liberty{timing}\n")
        for name in sorted(written):
            out.write(written[name] + "\n\n")
    missing = sorted(wanted - set(written))
    print(f"cell_models: {len(written)} cells written to {args.output}, {len(missing)} not in the libraries")
    for name in missing:
        print(f"cell_models: no cell {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
