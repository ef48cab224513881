#!/usr/bin/env python3
"""Floorplan rules of rake_slice, checked on a placed DEF and the layout settings."""

import argparse
import os
import re
import sys

# Rules
#   utilization  cells, taps and macros over the core lie between --util-min and --util-max, by default
#                50% from 3 points below to 7 above, as the implementation plan derives them
#   outline      the die is 1.4 to 1 wide to high, within --aspect-tolerance
#   keep-outs    rows are cut round each macro and its row halo, and no fixed cell lies there
#   pins         smp_ west, pkt_ and rpt_ north, sym_ east, all others south; bus bits in order
#   pin table    every signal pin has the layer, centre, size and orientation that --pins gives
#                (flow/pin_positions.tsv, release 1.2's pins), and the table names no other pin
#   orientation  column A sample buffers (u_buf_ant0) MY (DEF FN), pins facing east; every other
#                macro R0 (DEF N), pins facing west, unless the memory list gives each its own; the
#                combine buffer flush with the core's east edge, within one site, or with
#                --combine-buffer centre across the core's vertical centre line
#   memories     14 macros, or with --memories LIST each listed master and instance path found
#                exactly once and no other macro (the derivatives' eight and 27)
#   layers       MAX_ROUTING_LAYER is M7, no pin above M7, supply wires only on VDD and VSS
#   tracks       an M7 obstruction over the full die height on tracks 3, 6, 9 and so on from the
#                die's west edge, none elsewhere, and no M7 supply wire within 0.032 um of one
#   scan         --scan-chains N requires N chains in the DEF's SCANCHAINS
#   chains       with --chains LIST (the stitcher's chains.tsv): each chain is traced in the DEF's
#                nets from scan_in[i] to scan_out[i] through buffers and inverters, every scan flop
#                lies on one chain, lengths are within 2% of each other, no reset synchronizer is
#                on a chain, no chain ends on a synchronizer's first stage, and a lockup latch
#                stands wherever a chain passes from one clock to the other
#   lockups      each listed flop's clock pin traces to the port of its listed clock; a lockup
#                latch stands only between two flops of different clocks, is a DLLx latch (open
#                while its clock is low) and is clocked from its launching flop's clock net, with
#                only buffers or inverters of the tree between them and the same polarity

MUTATIONS = {
    "orientation": "turn column A's copy 0 to R0",
    "pin-side": "move smp_tdata[0] to the east edge",
    "bus-order": "swap the places of sym_tdata[0] and sym_tdata[1]",
    "pin-moved": "move core_clk one track east along the south edge",
    "pin-renamed": "rename scan_en to scan_enable, a port that the pin table lacks",
    "keep-out": "move the first row into a macro's keep-out",
    "track": "drop the obstruction over the 300th reserved M7 track",
    "layer": "raise MAX_ROUTING_LAYER to M8",
    "utilization": "double the size of every macro in the area count",
    "utilization-low": "grow the core by 10% in each direction where utilization is measured",
    "aspect": "widen the die by 4% where the outline is measured",
    "chain": "cut the link into the 100th flop of chain 3",
    "lockup-clock": "clock the first lockup latch from its capturing flop's clock net",
    "lockup-master": "make the first lockup latch a DHLx1, open while its clock is high",
    "lockup-spare": "put a lockup latch between flops 99 and 100 of chain 3, which share a clock",
    "clock-label": "list every flop of chain 5 on smp_clk",
    "memory": "rename the combine buffer's instance to one that the memory list lacks",
    "combine-moved": "move the combine buffer west by a quarter of the core's width",
}
CHAIN_MUTATIONS = ("chain", "lockup-clock", "lockup-master", "lockup-spare", "clock-label")


def log(message):
    print(f"check_floorplan: {message}", flush=True)


# Reading the layout

def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            start = re.match(r"\s*MACRO\s+(\S+)", line)
            if start:
                name = start.group(1)
                continue
            size = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if size and name:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
                name = None
    return sizes


def sections(text, name):
    """Body of a DEF section such as COMPONENTS, split into statements."""
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    text = open(path).read()
    layout = {}
    layout["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = tuple(int(v) for v in die.groups())

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M)
    layout["rows"] = [tuple(int(v) for v in row) for row in rows]

    tracks = re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M)
    layout["tracks"] = [(axis, int(start), int(count), int(step), layer) for axis, start, count, step, layer in tracks]

    components = []
    for statement in sections(text, "COMPONENTS"):
        head = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if head:
            components.append({
                "name": head.group(1).replace("\\", ""),
                "master": head.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            })
    layout["components"] = components

    pins = []
    for statement in sections(text, "PINS"):
        head = re.match(r"-\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        shapes = re.findall(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        orient = re.search(r"\+\s+(?:PLACED|FIXED)\s+\([^)]*\)\s+(\S+)", statement)
        pins.append({
            "name": head.group(1).replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": [tuple(int(v) for v in shape) for shape in shapes],
            "orient": orient.group(1) if orient else None,
        })
    layout["pins"] = pins

    blockages = []
    for statement in sections(text, "BLOCKAGES"):
        layer = re.match(r"-\s+LAYER\s+(\S+)", statement)
        if layer:
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                blockages.append((layer.group(1),) + tuple(int(v) for v in rect))
    layout["blockages"] = blockages

    supply_wires = []
    for statement in sections(text, "SPECIALNETS"):
        net = re.match(r"-\s+(\S+)", statement).group(1)
        for layer, width, x0, y0, rest in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\(\s*[-\d*]+\s+[-\d*]+\s*\))?",
                statement):
            x1, y1 = x0, y0
            if rest:
                end = re.findall(r"[-\d*]+", rest)
                x1 = x0 if end[0] == "*" else end[0]
                y1 = y0 if end[1] == "*" else end[1]
            supply_wires.append((net, layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    layout["supply_wires"] = supply_wires

    layout["scan_chains"] = len(sections(text, "SCANCHAINS"))
    return layout


# Mutations for showing that each rule can fail

def mutate(layout, settings, sizes, name):
    log(f"mutation '{name}': {MUTATIONS[name]}")
    components = layout["components"]
    if name == "orientation":
        for component in components:
            if re.search(r"g_copy\[0\]\.u_bank\.u_buf_ant0\.", component["name"]):
                component["orient"] = "N"
    elif name == "pin-side":
        for pin in layout["pins"]:
            if pin["name"] == "smp_tdata[0]":
                pin["x"] = layout["die"][2]
    elif name == "pin-moved":
        pin = next(p for p in layout["pins"] if p["name"] == "core_clk")
        step = next(t[3] for t in layout["tracks"] if t[0] == "X" and t[4] == pin["layer"])
        pin["x"] += step
    elif name == "pin-renamed":
        next(p for p in layout["pins"] if p["name"] == "scan_en")["name"] = "scan_enable"
    elif name == "bus-order":
        first = next(p for p in layout["pins"] if p["name"] == "sym_tdata[0]")
        second = next(p for p in layout["pins"] if p["name"] == "sym_tdata[1]")
        first["y"], second["y"] = second["y"], first["y"]
    elif name == "keep-out":
        macro = next(c for c in components if c["master"] in MACRO_MASTERS)
        row = layout["rows"][0]
        layout["rows"][0] = (macro["x"] - layout["dbu"], macro["y"] + 10 * layout["dbu"]) + row[2:]
    elif name == "track":
        reserved = sorted((b for b in layout["blockages"] if b[0] == "M7"), key=lambda b: b[1])
        layout["blockages"].remove(reserved[min(299, len(reserved) - 1)])
    elif name == "layer":
        settings["MAX_ROUTING_LAYER"] = "M8"
    elif name == "chain":
        flop = next(row for row in layout["chain_list"] if row["chain"] == 3 and row["position"] == 100)
        layout["cut_pins"] = {(flop["instance"], "SI")}
    elif name.startswith("lockup-"):
        mutate_lockup(layout, name)
    elif name == "clock-label":
        for row in layout["chain_list"]:
            if row["chain"] == 5:
                row["clock"] = "smp_clk"
    elif name == "utilization":
        for master in MACRO_MASTERS:
            width, height = sizes[master]
            sizes[master] = (width * 2, height)
    elif name == "utilization-low":
        x0, y0, x1, y1 = (float(v) for v in settings["CORE_AREA"].split())
        layout["utilization_core"] = (x0, y0, x0 + 1.1 * (x1 - x0), y0 + 1.1 * (y1 - y0))
    elif name == "combine-moved":
        x0, _, x1, _ = (float(v) for v in settings["CORE_AREA"].split())
        macro = next(c for c in components if re.search(r"u_comb\.u_cbuf\.", c["name"]))
        macro["x"] -= round((x1 - x0) / 4 * layout["dbu"])
    elif name == "memory":
        macro = next(c for c in components if re.search(r"u_comb\.u_cbuf\.", c["name"]))
        macro["name"] = macro["name"].replace("u_comb.u_cbuf.", "u_comb.u_spare_buf.")
    elif name == "aspect":
        die = layout["die"]
        layout["outline"] = (die[0], die[1], die[0] + round(1.04 * (die[2] - die[0])), die[3])


def mutate_lockup(layout, name):
    rows = layout["chain_list"]
    nets = layout["nets"]

    def move_pin(pin, net):
        for pins in nets.values():
            if pin in pins:
                pins.remove(pin)
        nets[net].append(pin)

    def net_on(pin):
        return next(net for net, pins in nets.items() if pin in pins)

    # Change the first listed lockup latch
    if name in ("lockup-clock", "lockup-master"):
        lockup = next(row for row in rows if row["kind"] == "lockup")
        capture = next(row for row in rows if row["chain"] == lockup["chain"]
                       and row["position"] == lockup["position"] + 1)
        if name == "lockup-clock":
            move_pin((lockup["instance"], "CLK"), net_on((capture["instance"], "CLK")))
        else:
            component = next(c for c in layout["components"] if c["name"] == lockup["instance"])
            component["master"] = "DHLx1_ASAP7_75t_R"
        return

    # Add a latch in front of a flop of chain 3, fed from the net on that flop's SI
    launch = next(row for row in rows if row["chain"] == 3 and row["position"] == 99)
    capture = next(row for row in rows if row["chain"] == 3 and row["position"] == 100)
    spare = "scan_lockup_spare"
    nets[net_on((capture["instance"], "SI"))].append((spare, "D"))
    nets["scan_lockup_spare_q"] = []
    move_pin((capture["instance"], "SI"), "scan_lockup_spare_q")
    nets["scan_lockup_spare_q"].append((spare, "Q"))
    nets[net_on((launch["instance"], "CLK"))].append((spare, "CLK"))
    layout["components"].append({"name": spare, "master": "DLLx1_ASAP7_75t_R", "status": "PLACED",
                                 "x": None, "y": None, "orient": None})
    for row in rows:
        if row["chain"] == 3 and row["position"] >= 100:
            row["position"] += 1
    rows.append({"chain": 3, "position": 100, "kind": "lockup", "instance": spare, "clock": launch["clock"]})


# Checks

MACRO_MASTERS = ("fakeram7_256x256", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_128x64")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def macro_box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))


def check_utilization(layout, settings, sizes, arguments, faults):
    dbu = layout["dbu"]
    core = layout.get("utilization_core") or [float(v) for v in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in layout["components"]:
        if component["master"] in sizes and not re.match(r"^(FILLER|DECAP)", component["master"]):
            width, height = sizes[component["master"]]
            used += width * height
    utilization = used / core_area
    log(f"utilization {100 * utilization:.1f}% of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core "
        f"(limits {100 * arguments.util_min:.0f} to {100 * arguments.util_max:.0f}%)")
    if not arguments.util_min <= utilization <= arguments.util_max:
        faults.append(f"utilization {100 * utilization:.1f}% is outside the limits")
    die = layout.get("outline", layout["die"])
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    aspect = width / height
    log(f"die {width:.3f} x {height:.3f} um, {width * height:.0f} um2, aspect {aspect:.3f} "
        f"(limits {arguments.aspect - arguments.aspect_tolerance:.2f} to {arguments.aspect + arguments.aspect_tolerance:.2f})")
    if abs(aspect - arguments.aspect) > arguments.aspect_tolerance:
        faults.append(f"aspect {aspect:.3f} is not {arguments.aspect} within {arguments.aspect_tolerance}")


def check_keep_outs(layout, settings, sizes, faults):
    dbu = layout["dbu"]
    halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "0")) * dbu)
    halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "0")) * dbu)
    if halo_x <= 0 or halo_y <= 0:
        faults.append("MACRO_ROWS_HALO_X and _Y must give every macro a keep-out")
    macros = [c for c in layout["components"] if c["master"] in MACRO_MASTERS]
    zones = []
    for macro in macros:
        x0, y0, x1, y1 = macro_box(macro, sizes, dbu)
        zones.append((macro["name"], x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y))

    # Rows must be cut round every macro and its keep-out
    row_height = round(0.27 * dbu)
    for x, y, count, _, step in layout["rows"]:
        for name, x0, y0, x1, y1 in zones:
            if x < x1 and x0 < x + count * step and y < y1 and y0 < y + row_height:
                faults.append(f"a row at y {y / dbu:.3f} reaches into the keep-out of {name}")

    # Fixed cells (taps, end caps) must stay out; placed cells are counted, since global
    # placement leaves some overlap that legalization removes
    fixed_inside = 0
    placed_inside = 0
    for cell in layout["components"]:
        if cell["master"] in MACRO_MASTERS or cell["x"] is None or cell["master"] not in sizes:
            continue
        width, height = sizes[cell["master"]]
        cx = cell["x"] + width * dbu / 2
        cy = cell["y"] + height * dbu / 2
        for name, x0, y0, x1, y1 in zones:
            if x0 < cx < x1 and y0 < cy < y1:
                if cell["status"] == "FIXED":
                    fixed_inside += 1
                    faults.append(f"fixed cell {cell['name']} lies in the keep-out of {name}")
                else:
                    placed_inside += 1
                break
    log(f"keep-outs: {len(zones)} macros, {len(layout['rows'])} rows clear of them, "
        f"{fixed_inside} fixed and {placed_inside} unlegalized cells inside")


def expected_side(name):
    if name in ("core_clk", "smp_clk", "core_rst_n", "smp_rst_n"):
        return "south"
    if name.startswith("smp_"):
        return "west"
    if name.startswith(("pkt_", "rpt_")):
        return "north"
    if name.startswith("sym_"):
        return "east"
    return "south"


def check_pins(layout, faults):
    x0, y0, x1, y1 = layout["die"]
    buses = {}
    placed = 0
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            faults.append(f"pin {pin['name']} is not placed")
            continue
        placed += 1
        distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
        side = min(distances, key=distances.get)
        if side != expected_side(pin["name"]):
            faults.append(f"pin {pin['name']} is on the {side} edge, not {expected_side(pin['name'])}")
        bit = re.match(r"(.+)\[(\d+)\]$", pin["name"])
        if bit:
            along = pin["y"] if side in ("west", "east") else pin["x"]
            buses.setdefault(bit.group(1), []).append((int(bit.group(2)), along))
    for bus, bits in buses.items():
        places = [along for _, along in sorted(bits)]
        if places != sorted(places) and places != sorted(places, reverse=True):
            faults.append(f"bus {bus} is not in bit order along its edge")
    log(f"pins: {placed} placed, {len(buses)} buses")


def read_pin_table(path):
    table = {}
    units = die = None
    columns = None
    for line in open(path):
        line = line.rstrip("\n")
        header = re.match(r"# units (\d+) per um, die (.+)$", line)
        if header:
            units = int(header.group(1))
            die = tuple(int(v) for v in header.group(2).split())
            continue
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if columns is None:
            columns = fields
            continue
        row = dict(zip(columns, fields))
        for column in ("x", "y", "width", "height"):
            row[column] = int(row[column])
        table[row["pin"]] = row
    return units, die, table


def check_pin_table(layout, table_file, faults):
    units, die, table = read_pin_table(table_file)
    if units is None or not table:
        faults.append(f"{table_file} has no units line or no pins")
        return
    if units != layout["dbu"] or die != layout["die"]:
        faults.append(f"the pin table is for {units} units per um and die {die}, "
                      f"the DEF has {layout['dbu']} and {layout['die']}")
        return

    # Compare every signal pin's shape with its row, in DEF units
    signals = {pin["name"]: pin for pin in layout["pins"] if pin["use"] not in ("POWER", "GROUND")}
    differing = 0
    for name, pin in sorted(signals.items()):
        row = table.get(name)
        if row is None:
            faults.append(f"pin {name} is not in the pin table")
            continue
        if pin["x"] is None or len(pin["shapes"]) != 1:
            faults.append(f"pin {name} is not placed or has {len(pin['shapes'])} shapes, the table one")
            differing += 1
            continue
        x0, y0, x1, y1 = pin["shapes"][0]
        # Centres are kept doubled, so that an odd shape has no half unit
        found = (pin["layer"], 2 * pin["x"] + x0 + x1, 2 * pin["y"] + y0 + y1, x1 - x0, y1 - y0, pin["orient"])
        want = (row["layer"], 2 * row["x"], 2 * row["y"], row["width"], row["height"], row["orient"])
        if found != want:
            faults.append(f"pin {name} is {found[0]} at {found[1] / 2:.1f} {found[2] / 2:.1f}, {found[3]} x {found[4]} "
                          f"{found[5]}; the table gives {want[0]} at {row['x']} {row['y']}, {want[3]} x {want[4]} {want[5]}")
            differing += 1
    missing = sorted(set(table) - set(signals))
    if missing:
        faults.append(f"{len(missing)} pins of the table are not in the DEF, the first {missing[0]}")
    log(f"pin table: {len(signals)} signal pins against {len(table)} rows, {differing} differ, {len(missing)} missing")


def read_memory_list(path):
    memories = []
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "master":
            continue
        memories.append((fields[0], fields[1], fields[2] if len(fields) > 2 else None))
    return memories


def listed_orientation(macro, memory_list):
    for master, path, orient in memory_list:
        if macro["master"] == master and macro["name"].startswith(path):
            return orient
    return None


def check_memories(layout, memory_list, faults):
    macros = [c for c in layout["components"] if c["master"] in MACRO_MASTERS]
    matched = set()
    for master, path, _ in memory_list:
        found = [m for m in macros if m["master"] == master and m["name"].startswith(path)]
        if len(found) != 1:
            faults.append(f"{len(found)} instances of {master} at {path}, expected one")
        matched.update(m["name"] for m in found)
    others = [m["name"] for m in macros if m["name"] not in matched]
    if others:
        faults.append(f"{len(others)} macros that the memory list lacks, the first {others[0]}")
    log(f"memories: {len(macros)} macros against {len(memory_list)} in the list, {len(others)} unlisted")


def check_orientation(layout, settings, sizes, arguments, faults):
    dbu = layout["dbu"]
    core_x1 = round(float(settings["CORE_AREA"].split()[2]) * dbu)
    core_x0 = round(float(settings["CORE_AREA"].split()[0]) * dbu)
    memory_list = read_memory_list(arguments.memories) if arguments.memories else []
    count = 0
    for macro in layout["components"]:
        if macro["master"] not in MACRO_MASTERS:
            continue
        count += 1
        want = listed_orientation(macro, memory_list) or ("FN" if re.search(r"\.u_buf_ant0\.", macro["name"]) else "N")
        if macro["orient"] != want:
            faults.append(f"{macro['name']} is {macro['orient']}, expected {want}")
        if macro["status"] not in ("FIXED", "PLACED", "COVER"):
            faults.append(f"{macro['name']} is not placed")
        if re.search(r"u_comb\.u_cbuf\.", macro["name"]):
            box = macro_box(macro, sizes, dbu)
            if arguments.combine_buffer == "east" and abs(box[2] - core_x1) >= round(0.054 * dbu):
                faults.append(f"{macro['name']} is not flush with the core's east edge")
            if arguments.combine_buffer == "centre" and not box[0] <= (core_x0 + core_x1) // 2 <= box[2]:
                faults.append(f"{macro['name']} does not stand across the core's centre line")
    log(f"orientation: {count} macros")
    if arguments.memories:
        check_memories(layout, memory_list, faults)
    elif count != 14:
        faults.append(f"{count} macros found, expected 14")


LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def check_layers(layout, settings, faults):
    top = settings.get("MAX_ROUTING_LAYER", "")
    if top != "M7":
        faults.append(f"MAX_ROUTING_LAYER is {top or 'unset'}, expected M7")
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND") or pin["layer"] is None:
            continue
        if LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index("M7"):
            faults.append(f"pin {pin['name']} is on {pin['layer']}")
    supply_nets = {wire[0] for wire in layout["supply_wires"]}
    if supply_nets - {"VDD", "VSS"}:
        faults.append(f"special wiring on nets other than VDD and VSS: {sorted(supply_nets - {'VDD', 'VSS'})}")
    high = sum(1 for wire in layout["supply_wires"] if wire[1] in ("M8", "M9"))
    log(f"layers: signals up to {top}, {high} supply wires on M8 and M9")


def check_tracks(layout, faults):
    dbu = layout["dbu"]
    x0, y0, x1, y1 = layout["die"]
    grids = [t for t in layout["tracks"] if t[0] == "X" and t[4] == "M7"]
    if not grids:
        faults.append("no M7 tracks in the DEF")
        return
    _, start, count, step, _ = grids[0]
    reserved = {start + step * index for index in range(2, count, 3)}
    obstructions = [b for b in layout["blockages"] if b[0] == "M7"]
    covered = set()
    for _, bx0, by0, bx1, by1 in obstructions:
        centre = (bx0 + bx1) // 2
        if centre not in reserved:
            faults.append(f"M7 obstruction at x {centre / dbu:.3f} is not on a reserved track")
        elif by0 > y0 or by1 < y1:
            faults.append(f"M7 obstruction at x {centre / dbu:.3f} does not span the die")
        else:
            covered.add(centre)
    missing = sorted(reserved - covered)
    if missing:
        faults.append(f"{len(missing)} reserved M7 tracks have no obstruction, the first at x {missing[0] / dbu:.3f}")
    clearance = round(0.032 * dbu)
    clashes = 0
    for net, layer, width, wx0, wy0, wx1, wy1 in layout["supply_wires"]:
        if layer != "M7" or wx0 != wx1:
            continue
        for _, bx0, _, bx1, _ in obstructions:
            if wx0 - width // 2 < bx1 + clearance and bx0 - clearance < wx0 + width // 2:
                clashes += 1
                break
    if clashes:
        faults.append(f"{clashes} M7 supply straps come within 0.032 um of a reserved track")
    log(f"tracks: {len(covered)} of {len(reserved)} reserved M7 tracks obstructed (of {count}), "
        f"{sum(1 for w in layout['supply_wires'] if w[1] == 'M7')} M7 supply straps")


def check_scan(layout, arguments, faults):
    log(f"scan: {layout['scan_chains']} chains in the DEF")
    if arguments.scan_chains is not None and layout["scan_chains"] != arguments.scan_chains:
        faults.append(f"{layout['scan_chains']} scan chains, expected {arguments.scan_chains}")


def read_chain_list(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().split()
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            fields["chain"] = int(fields["chain"])
            fields["position"] = int(fields["position"])
            fields["instance"] = fields["instance"].replace("\\", "")
            rows.append(fields)
    return rows


def read_nets(text):
    """Pin lists of the DEF's nets: {net: [(instance, pin)]}, ports as ('PIN', name)."""
    match = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    nets = {}
    for statement in match.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)(.*?)(?:\+|$)", statement, re.S)
        if head:
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))
            nets[head.group(1).replace("\\", "")] = [(a.replace("\\", ""), b.replace("\\", "")) for a, b in pins]
    return nets


LOCKUP_MASTER = re.compile(r"^DLLx\d+_ASAP7_75t_(L|R|SL)$")
TREE_BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")


def check_chains(layout, arguments, faults):
    rows = layout["chain_list"]
    nets = layout["nets"]
    cut = layout.get("cut_pins", set())
    masters = {c["name"]: c["master"] for c in layout["components"]}
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            if pin not in cut:
                net_of[pin] = net

    # Follow a net through buffers and inverters to a given pin
    def reaches(net, target):
        seen = set()
        todo = [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin in nets.get(current, []):
                if pin in cut:
                    continue
                if pin == target:
                    return True
                master = masters.get(pin[0], "")
                if pin[1] == "A" and TREE_BUFFER.match(master):
                    output = net_of.get((pin[0], "Y"))
                    if output:
                        todo.append(output)
        return False

    # Trace a clock net up through the tree's buffers and inverters, and through clock gates if asked
    def clock_source(net, through_gates=False):
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            step = None
            for inst, pin in nets.get(net, []):
                master = masters.get(inst, "")
                if pin == "Y" and TREE_BUFFER.match(master):
                    step = (inst, "A")
                    inverted ^= "INV" in master
                elif pin == "GCLK" and through_gates and master.startswith("ICG"):
                    step = (inst, "CLK")
            if step is None:
                break
            net = net_of.get(step)
        return net, inverted

    port_of_leaf = {}

    def clock_port(instance):
        leaf = net_of.get((instance, "CLK"))
        if leaf not in port_of_leaf:
            source, _ = clock_source(leaf, through_gates=True)
            port_of_leaf[leaf] = next((pin for inst, pin in nets.get(source, []) if inst == "PIN"), None)
        return port_of_leaf[leaf]

    def describe(clock):
        net, inverted = clock
        return f"{net or 'no net'}{' inverted' if inverted else ''}"

    # Judge a lockup latch by its neighbours, its master and its clock
    def check_lockup(chain, elements, index):
        lockup = elements[index]
        name = lockup["instance"]
        launch = elements[index - 1] if index else None
        capture = elements[index + 1] if index + 1 < len(elements) else None
        if launch is None or capture is None or launch["kind"] != "flop" or capture["kind"] != "flop":
            faults.append(f"lockup latch {name} of chain {chain} does not stand between two flops")
            return
        if launch["clock"] == capture["clock"]:
            faults.append(f"lockup latch {name} of chain {chain} stands where the chain stays on {launch['clock']}")
        master = masters.get(name, "no master")
        if not LOCKUP_MASTER.match(master):
            faults.append(f"lockup latch {name} is a {master}, not a latch that is open while its clock is low")
        latch_clock = clock_source(net_of.get((name, "CLK")))
        flop_clock = clock_source(net_of.get((launch["instance"], "CLK")))
        if latch_clock[0] is None or latch_clock != flop_clock:
            faults.append(f"lockup latch {name} is clocked from {describe(latch_clock)}, its launching flop "
                          f"{launch['instance']} from {describe(flop_clock)}")
        log(f"lockups: {name} ({master}) in chain {chain} from {launch['clock']} to {capture['clock']}, "
            f"clock from {describe(latch_clock)}, launching flop's clock from {describe(flop_clock)}")

    chains = {}
    for row in rows:
        chains.setdefault(row["chain"], []).append(row)
    broken = 0
    for chain, elements in sorted(chains.items()):
        elements.sort(key=lambda row: row["position"])
        source = net_of.get(("PIN", f"scan_in[{chain}]"))
        for index, element in enumerate(elements):
            name = element["instance"]
            into = ("D" if element["kind"] == "lockup" else "SI")
            if source is None or not reaches(source, (name, into)):
                faults.append(f"chain {chain} does not reach {name}/{into} at position {element['position']}")
                broken += 1
                break
            if index and element["kind"] == "flop" and elements[index - 1]["kind"] == "flop" \
                    and elements[index - 1]["clock"] != element["clock"]:
                faults.append(f"chain {chain} passes from {elements[index - 1]['clock']} to {element['clock']} "
                              f"at {name} without a lockup latch")
            if element["kind"] == "lockup":
                check_lockup(chain, elements, index)
            source = net_of.get((name, "Q" if element["kind"] == "lockup" else "QN"))
        else:
            if source is None or not reaches(source, ("PIN", f"scan_out[{chain}]")):
                faults.append(f"chain {chain} does not reach scan_out[{chain}]")
                broken += 1

    # Compare each flop's listed clock with the port its clock pin traces to
    flops = [row for row in rows if row["kind"] == "flop"]
    mislabelled = [row for row in flops if clock_port(row["instance"]) != row["clock"]]
    if mislabelled:
        first = mislabelled[0]
        faults.append(f"{len(mislabelled)} flops are clocked from another port than the list gives, the first "
                      f"{first['instance']} from {clock_port(first['instance'])}, not {first['clock']}")
    ports = sorted({str(port) for port in port_of_leaf.values()})
    log(f"clocks: {len(flops) - len(mislabelled)} of {len(flops)} flops are on the clock the list gives, "
        f"{len(port_of_leaf)} leaf nets from {', '.join(ports)}")

    # Check lengths, membership and the chains' ends
    lengths = {chain: sum(1 for e in elements if e["kind"] == "flop") for chain, elements in chains.items()}
    if arguments.chain_count is not None and len(chains) != arguments.chain_count:
        faults.append(f"{len(chains)} chains, expected {arguments.chain_count}")
    if lengths and max(lengths.values()) > 1.02 * min(lengths.values()):
        faults.append(f"chain lengths {min(lengths.values())} to {max(lengths.values())} differ by over 2%")
    on_chains = [e["instance"] for e in rows if e["kind"] == "flop"]
    scan_flops = {c["name"] for c in layout["components"] if c["master"].startswith("SDFH")}
    if set(on_chains) != scan_flops or len(on_chains) != len(set(on_chains)):
        faults.append(f"{len(scan_flops - set(on_chains))} scan flops on no chain, "
                      f"{len(on_chains) - len(set(on_chains))} on two")
    for name in on_chains:
        if re.search(r"stage[12]_n", name):
            faults.append(f"reset synchronizer {name} is on a chain")
    for chain, elements in chains.items():
        last = [e for e in elements if e["kind"] == "flop"][-1]["instance"]
        if re.search(r"\.stage1\$", last):
            faults.append(f"chain {chain} ends on the synchronizer stage {last}")
    lockups = sum(1 for e in rows if e["kind"] == "lockup")
    log(f"chains: {len(chains)} traced, {broken} broken, {min(lengths.values())} to {max(lengths.values())} flops, "
        f"{lockups} lockup latches")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--util-min", type=float, default=0.47)
    parser.add_argument("--util-max", type=float, default=0.57)
    parser.add_argument("--aspect", type=float, default=1.4, help="die width over height")
    parser.add_argument("--aspect-tolerance", type=float, default=0.02)
    parser.add_argument("--scan-chains", type=int)
    parser.add_argument("--chains", help="chain list from the stitcher; traces every chain in the DEF")
    parser.add_argument("--chain-count", type=int, default=8)
    parser.add_argument("--pins", help="pin table; by default pin_positions.tsv beside --config")
    parser.add_argument("--memories", help="memory list, a master, an instance path and optionally a DEF orientation "
                                               "a line; by default 14 macros")
    parser.add_argument("--combine-buffer", choices=("east", "centre"), default="east",
                        help="where the combine buffer stands: flush with the core's east edge, or across its centre line")
    parser.add_argument("--mutate", choices=sorted(MUTATIONS), help="break one rule on purpose; the check must fail")
    arguments = parser.parse_args()

    # Read the settings, libraries and layout
    settings = read_config(arguments.config)
    lefs = [os.path.join(arguments.platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
    lefs += [os.path.join(arguments.platform, "lef", f"{master}.lef") for master in MACRO_MASTERS]
    pin_table = arguments.pins or os.path.join(os.path.dirname(arguments.config), "pin_positions.tsv")
    for path in lefs + [arguments.def_file, pin_table] + ([arguments.memories] if arguments.memories else []):
        if not os.path.isfile(path):
            log(f"ERROR: missing {path}")
            sys.exit(2)
    sizes = read_lef_sizes(lefs)
    log(f"reading {arguments.def_file}")
    layout = read_def(arguments.def_file)
    if arguments.chains:
        layout["chain_list"] = read_chain_list(arguments.chains)
        layout["nets"] = read_nets(open(arguments.def_file).read())
    if arguments.mutate:
        if arguments.mutate in CHAIN_MUTATIONS and not arguments.chains:
            log(f"ERROR: mutation '{arguments.mutate}' needs --chains")
            sys.exit(2)
        if arguments.mutate == "memory" and not arguments.memories:
            log("ERROR: mutation 'memory' needs --memories")
            sys.exit(2)
        mutate(layout, settings, sizes, arguments.mutate)

    # Run every rule
    faults = []
    check_utilization(layout, settings, sizes, arguments, faults)
    check_keep_outs(layout, settings, sizes, faults)
    check_pins(layout, faults)
    check_pin_table(layout, pin_table, faults)
    check_orientation(layout, settings, sizes, arguments, faults)
    check_layers(layout, settings, faults)
    check_tracks(layout, faults)
    check_scan(layout, arguments, faults)
    if arguments.chains:
        check_chains(layout, arguments, faults)

    for fault in faults:
        log(f"FAIL: {fault}")
    if faults:
        log(f"{len(faults)} faults")
        sys.exit(1)
    log("floorplan rules hold")


if __name__ == "__main__":
    main()
