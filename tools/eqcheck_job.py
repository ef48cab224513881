#!/usr/bin/env python3
"""Job file for eqcheck: the synthesized netlist against the RTL reference."""

import argparse


def copy_netlist(arguments):
    """Copy the netlist with some outputs turned into inner wires."""
    import os
    import re

    text = open(arguments.source_netlist).read()
    for port in arguments.remove_output:
        text, found = re.subn(r"\boutput\s+(\[[^]]*\]\s*)?" + re.escape(port) + r"\s*;",
                              lambda match: "wire " + (match.group(1) or "") + port + ";", text, count=1)
        if not found:
            raise SystemExit(f"eqcheck_job: no output {port} in {arguments.source_netlist}")
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        ports = [name.strip() for name in header.group(1).split(",")]
        kept = ", ".join(name for name in ports if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
    target = os.path.join(os.path.dirname(arguments.job), arguments.netlist)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"eqcheck_job: wrote {target} without {', '.join(arguments.remove_output)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--job", required=True, help="job file to write")
    parser.add_argument("--top", required=True, help="top module of both designs")
    parser.add_argument("--reference", required=True, help="reference netlist, relative to the job's folder")
    parser.add_argument("--netlist", required=True, help="netlist, relative to the job's folder")
    parser.add_argument("--source-netlist", help="netlist to copy to --netlist, less the outputs of --remove-output")
    parser.add_argument("--remove-output", action="append", default=[], help="output port to take off the copy")
    parser.add_argument("--hints", required=True, help="stages folder of the synthesis")
    parser.add_argument("--lib", action="append", required=True, help="cell Liberty, once a file")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE held in both designs")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()

    if arguments.source_netlist:
        copy_netlist(arguments)

    boxes = arguments.reference + ".boxes"
    constants = ", ".join(f"{name}: {value}" for name, value in (c.split("=") for c in arguments.constant))
    lines = [
        "input_paths:",
        f"  - ['{arguments.reference}', '{boxes}']",
        f"  - ['{arguments.netlist}', '{boxes}']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in arguments.lib) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in arguments.clock) + "]",
        # Two asynchronous clocks: the pulse and crossing guards cannot hold, and crossings are
        # left to the timing exceptions and signoff's crossing check.
        "control_rule: off",
        f"hints: ['{arguments.hints}']",
        f"budget_wall_s: {arguments.budget}",
        f"threads: {arguments.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    with open(arguments.job, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eqcheck_job: wrote {arguments.job}")


if __name__ == "__main__":
    main()
