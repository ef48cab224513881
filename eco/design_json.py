#!/usr/bin/env python3
"""Design description of the patched copy, with paths from the project's root."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="design.json of the patched copy")
    parser.add_argument("--prefix", required=True, help="the copy's folder from the project's root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        design = json.load(handle)

    # Move every source, bench file and case folder into the copy
    def moved(path):
        return os.path.join(arguments.prefix, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc") or []]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc") or []]
    bench["data"] = [moved(path) for path in bench.get("data") or []]
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    design["model"] = moved(design["model"])

    # Check that every named file is there
    missing = [path for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]
               if not os.path.exists(path)]
    if missing:
        raise SystemExit(f"design_json: ERROR: missing {', '.join(missing)}")

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    print(f"design_json: {arguments.out}, {len(design['files'])} files, {len(bench['plusargs'])} runs")


if __name__ == "__main__":
    main()
