#!/usr/bin/env python3
"""Design file of a copy of the RTL."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description="Write a design file that reads a copy of rtl/ and its own cases")
    parser.add_argument("--source", required=True, help="the grade's design file")
    parser.add_argument("--rtl", required=True, help="the copy of rtl/, from the project's root")
    parser.add_argument("--cases", required=True, help="the case folder of the copy")
    parser.add_argument("--top", help="top module of the copy, if it is named apart from the source's")
    parser.add_argument("--bench-copies", help="folder that holds copies of the testbench files, by their paths")
    parser.add_argument("--runs", nargs="+", help="bench runs in place of the source's, by case name")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        design = json.load(handle)

    # Take the RTL from the copy
    moved = 0
    files = []
    for path in design["files"]:
        if path.startswith("rtl/"):
            path = os.path.join(arguments.rtl, path[len("rtl/"):])
            moved += 1
        files.append(path)
    design["files"] = files
    if arguments.top:
        design["top"] = arguments.top

    # Run the bench on the copy's cases
    bench = design["bench"]
    if arguments.bench_copies:
        bench["files"] = [os.path.join(arguments.bench_copies, path) for path in bench["files"]]
    bench["data"] = [arguments.cases]
    if arguments.runs:
        bench["plusargs"] = [f"+test={run}" for run in arguments.runs]
    bench["plusargs"] = [" ".join([word for word in entry.split() if not word.startswith("+cases=")]
                                  + [f"+cases={arguments.cases}"]) for entry in bench["plusargs"]]

    # Check that every named file is there
    missing = [path for path in design["files"] + bench["files"] + bench["data"] if not os.path.exists(path)]
    missing += [os.path.join(arguments.cases, run, "config.hex") for run in arguments.runs or []
                if not os.path.exists(os.path.join(arguments.cases, run, "config.hex"))]
    if missing or not moved:
        raise SystemExit(f"design_json: ERROR: missing {', '.join(missing) or 'every rtl/ file'}")

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    print(f"design_json: {arguments.out}, top {design['top']}, {moved} files from {arguments.rtl}, "
          f"testbench {' '.join(bench['files'])}, {len(bench['plusargs'])} runs on {arguments.cases}")


if __name__ == "__main__":
    main()
