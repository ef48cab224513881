#!/usr/bin/env python3
# Derivative structure check

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

# the two-lane derivative's, unless the options name others
LANES = 2
MEMORIES = {"fakeram7_256x256": 2, "fakeram_256x64": 3, "fakeregfile_128x64": 2, "fakeram7_128x64": 1}
LANE_MODULE = "rake_lane"

# a module header, and an instance in a flat netlist: master, optional parameters, name, open parenthesis
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(")
LANE_NAME = re.compile(r"(?:^|\.)g_lane\[(\d+)\]\.u_lane\.")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def judge(what, expected_lanes, expected_memories, lanes, memories, names):
    """Print the counts of one view and return its faults."""
    faults = []
    print(f"derivative: {what}: {lanes} lanes")
    for master in sorted(set(expected_memories) | set(memories)):
        found = memories.get(master, 0)
        expected = expected_memories.get(master, 0)
        mark = "" if found == expected else f"  (expected {expected})"
        print(f"derivative: {what}: {found} x {master}{mark}")
        for name in sorted(names.get(master, [])):
            print(f"derivative:   {name}")
        if found != expected:
            faults.append(f"{what} has {found} {master}, expected {expected}")
    total = sum(memories.values())
    if total != sum(expected_memories.values()):
        faults.append(f"{what} has {total} memories, expected {sum(expected_memories.values())}")
    if lanes != expected_lanes:
        faults.append(f"{what} has {lanes} lanes, expected {expected_lanes}")
    return faults


def elaborate(design_path, top, yosys, work, masters):
    """Lane and memory instances of the design file's RTL, elaborated by Yosys with read_slang."""
    with open(design_path) as handle:
        design = json.load(handle)
    files = design.get("files") or []
    missing = [path for path in files if not os.path.isfile(path)]
    if not files or missing:
        raise SystemExit(f"derivative: ERROR: {design_path} lists no RTL or missing files: {', '.join(missing)}")

    # The memory and clock gate cells come in as black boxes from their simulation models.
    models = sorted(glob.glob("sim/models/*.sv"))
    if not models:
        raise SystemExit("derivative: ERROR: no models in sim/models")
    netlist = os.path.join(work, "elaborated.json")
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -sv -lib {' '.join(models)}\n")
        handle.write(f"read_slang --top {top} --ignore-assertions --best-effort-hierarchy {' '.join(files)}\n")
        handle.write(f"hierarchy -top {top}\n")
        handle.write(f"write_json {netlist}\n")
    log = os.path.join(work, "elaborate.log")
    print(f"derivative: elaborating {len(files)} RTL files of {design_path} with {yosys}, log in {log}", flush=True)
    with open(log, "w") as handle:
        status = subprocess.run([yosys, "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(netlist):
        with open(log) as handle:
            tail = handle.read().strip().splitlines()[-5:]
        raise SystemExit("derivative: ERROR: elaboration failed:\n" + "\n".join(tail))

    with open(netlist) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        raise SystemExit(f"derivative: ERROR: no module {top} after elaboration")

    # walk the instance tree from the top
    lanes = 0
    memories = {}
    names = {}
    stack = [(top, "")]
    while stack:
        module, path = stack.pop()
        for name, cell in modules[module]["cells"].items():
            master = cell["type"]
            here = f"{path}{name}"
            if master.split("$")[0] == LANE_MODULE:
                lanes += 1
            blackbox = master in modules and modules[master].get("attributes", {}).get("blackbox")
            if master in masters or (blackbox and master.startswith("fake")):
                memories[master] = memories.get(master, 0) + 1
                names.setdefault(master, []).append(here)
            elif master in modules and not blackbox:
                stack.append((master, f"{here}."))
    return lanes, memories, names


def netlist_instances(path, masters):
    """Lane indices, memory instances and module names of a flat synthesized netlist."""
    lanes = set()
    memories = {}
    names = {}
    modules = []
    count = 0
    with open(path) as handle:
        for line in handle:
            module = MODULE.match(line)
            if module:
                modules.append(module.group(1).lstrip("\\"))
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            count += 1
            master, name = match.group(1), match.group(2).lstrip("\\")
            lane = LANE_NAME.search(name)
            if lane:
                lanes.add(int(lane.group(1)))
            if master in masters or master.startswith("fakeram") or master.startswith("fakeregfile"):
                memories[master] = memories.get(master, 0) + 1
                names.setdefault(master, []).append(name)
    if count == 0:
        raise SystemExit(f"derivative: ERROR: no instances in {path}")
    print(f"derivative: {count} instances in {path}, lanes {sorted(lanes)}, modules {' '.join(modules)}")
    return len(lanes), memories, names, modules


def memory_count(text):
    """One MASTER=COUNT option."""
    master, _, count = text.partition("=")
    if not master or not count.isdigit():
        raise argparse.ArgumentTypeError(f"expected MASTER=COUNT, got {text}")
    return master, int(count)


def main():
    parser = argparse.ArgumentParser(description="Require a derivative's lanes and memories in the elaborated RTL "
                                                 "and in a synthesized netlist (by default two lanes and the "
                                                 "two-lane derivative's eight memories)")
    parser.add_argument("--design", required=True, help="design file whose RTL is elaborated, paths from the root")
    parser.add_argument("--netlist", help="flat synthesized netlist of the same design")
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"), help="Yosys with read_slang")
    parser.add_argument("--work", default="build/checks/derivative", help="folder for the elaboration's files")
    parser.add_argument("--lanes", type=int, default=LANES, help="lanes expected")
    parser.add_argument("--memory", type=memory_count, action="append", metavar="MASTER=COUNT",
                        help="memories expected of one master, repeated for each; the masters given replace "
                             "the two-lane table")
    arguments = parser.parse_args()
    memories = dict(arguments.memory) if arguments.memory else dict(MEMORIES)
    if arguments.memory and len(memories) != len(arguments.memory):
        raise SystemExit("derivative: ERROR: a memory master is given twice")

    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    if not os.path.isfile(arguments.design):
        raise SystemExit(f"derivative: ERROR: no design file {arguments.design}")
    if arguments.netlist and not os.path.isfile(arguments.netlist):
        raise SystemExit(f"derivative: ERROR: no netlist {arguments.netlist}")
    if shutil.which(arguments.yosys) is None:
        raise SystemExit(f"derivative: ERROR: {arguments.yosys} not found")
    with open(arguments.design) as handle:
        top = json.load(handle).get("top")
    if not top:
        raise SystemExit(f"derivative: ERROR: {arguments.design} names no top")
    print(f"derivative: top {top}, expecting {arguments.lanes} lanes and {sum(memories.values())} memories: "
          + ", ".join(f"{count} x {master}" for master, count in memories.items()))

    # check the elaborated RTL
    work = os.path.join(arguments.work, re.sub(r"[^\w.-]", "_", os.path.splitext(arguments.design)[0]))
    os.makedirs(work, exist_ok=True)
    faults = judge("elaborated RTL", arguments.lanes, memories,
                   *elaborate(arguments.design, top, arguments.yosys, work, memories))

    # check the netlist
    if arguments.netlist:
        found_lanes, found_memories, names, modules = netlist_instances(arguments.netlist, memories)
        faults += judge("netlist", arguments.lanes, memories, found_lanes, found_memories, names)
        if modules != [top]:
            faults.append(f"netlist defines {' '.join(modules) or 'no module'}, expected {top} alone")
    else:
        print("derivative: no netlist given, the RTL alone is checked")

    for fault in faults:
        print(f"derivative: FAIL: {fault}")
    print("derivative: FAIL" if faults else "derivative: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
