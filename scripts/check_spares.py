#!/usr/bin/env python3
"""Spare cell clusters of a rake_slice layout."""

import argparse
import bisect
import math
import os
import re
import sys

TILE_UM = 25.0
REACH_UM = 40.0
STREAMS = ("smp", "pkt", "rpt", "sym")
REGISTER = re.compile(r"^(SDF|DFF)")
TREE_BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
FILL = re.compile(r"^(FILLER|DECAP)")
SPARE = re.compile(r"^spare_(\d{2})_(\d{2})_([a-z])_(.+)$")
TIE_MASTERS = {"hi": "TIEHIx1_ASAP7_75t_L", "lo": "TIELOx1_ASAP7_75t_L"}

MUTATIONS = {
    "missing-cluster": "drop the first cluster that is alone in its tile",
    "floating-input": "take input A of the first cluster's first NAND2 off its tie net",
    "connected-output": "connect output Y of the first cluster's first NAND2 to a net",
    "moved-cluster": "move the first cluster one tile east",
    "extra-cell": "add a third NAND2 to the first cluster",
    "unfixed": "mark the first cluster's flop PLACED",
    "wrong-tie": "move input A of the first cluster's first NAND2 to the low tie net",
}


def log(message):
    print(f"check_spares: {message}", flush=True)


def unescape(name):
    return name.replace("\\", "")


# Settings, table and libraries

def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_table(path):
    contents = []
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        master, count, tie = line.rstrip("\n").split("\t")
        if tie not in ("hi", "lo"):
            raise ValueError(f"{path}: tie level '{tie}' of {master} is neither hi nor lo")
        contents.append((master, int(count), tie))
    return contents


def read_lefs(paths):
    """Sizes, sites and signal pin directions of every macro in the LEFs."""
    cells = {}
    sites = {}
    for path in paths:
        site = None
        cell = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and cell is None and len(words) == 2:
                site = words[1]
            elif words[0] == "MACRO":
                cell = {"size": None, "pins": {}, "class": None}
                cells[words[1]] = cell
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if cell is not None and cell["size"] is None:
                    cell["size"] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "END" and site is not None and len(words) == 2 and words[1] == site:
                site = None
            elif cell is None:
                continue
            elif words[0] == "CLASS" and cell["class"] is None:
                cell["class"] = words[1].rstrip(";")
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL"}
                cell["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) == 2 and words[1] in cell["pins"]:
                pin = None
    for cell in cells.values():
        cell["inputs"] = [name for name, pin in cell["pins"].items()
                          if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")]
        cell["outputs"] = [name for name, pin in cell["pins"].items()
                           if pin["direction"] == "OUTPUT" and pin["use"] not in ("POWER", "GROUND")]
    return cells, sites


# Layout

def read_def(path):
    """Rows, components, placement blockages and the pin lists of the signal nets."""
    layout = {"rows": [], "components": {}, "blockages": [], "nets": {}, "ports": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    layout["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                           "count": int(words[7]), "step": int(words[11])})
                else:
                    match = re.match(r"^(COMPONENTS|PINS|BLOCKAGES|NETS)\s+\d+", stripped)
                    if match:
                        section = match.group(1)
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                words = text.split()
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                layout["components"][unescape(words[1])] = {
                    "master": words[2],
                    "status": place.group(1) if place else "UNPLACED",
                    "x": int(place.group(2)) if place else None,
                    "y": int(place.group(3)) if place else None,
                    "orient": place.group(4) if place else None,
                }
            elif section == "PINS":
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                layout["ports"][unescape(text.split()[1])] = direction.group(1) if direction else None
            elif section == "BLOCKAGES" and text.startswith("- PLACEMENT"):
                kind = "soft" if "+ SOFT" in text else "partial" if "+ PARTIAL" in text else "hard"
                for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                    layout["blockages"].append((kind,) + tuple(int(v) for v in rect))
            elif section == "NETS":
                head = text.split(" + ")[0]
                name = unescape(head.split()[1])
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                layout["nets"][name] = [(unescape(inst), unescape(pin)) for inst, pin in pins]
    return layout


def component_box(component, cells, dbu):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"],
            component["x"] + round(width * dbu), component["y"] + round(height * dbu))


# Mutations for showing that each rule can fail

def mutate(layout, clusters, name):
    log(f"mutation '{name}': {MUTATIONS[name]}")
    components = layout["components"]
    nets = layout["nets"]
    first = sorted(clusters)[0]
    prefix = "spare_%02d_%02d_%s" % first
    nand = f"{prefix}_nand2x1_0"

    def take_off(pin):
        for pins in nets.values():
            if pin in pins:
                pins.remove(pin)

    if name == "missing-cluster":
        tiles = {}
        for column, row, letter in clusters:
            tiles.setdefault((column, row), []).append(letter)
        column, row = next(tile for tile in sorted(tiles) if len(tiles[tile]) == 1)
        prefix = "spare_%02d_%02d_%s_" % (column, row, tiles[(column, row)][0])
        dropped = [instance for instance in components if instance.startswith(prefix)]
        for instance in dropped:
            del components[instance]
        log(f"dropped the {len(dropped)} instances of {prefix.rstrip('_')}")
    elif name == "floating-input":
        take_off((nand, "A"))
    elif name == "connected-output":
        nets["spare_mutation_net"] = [(nand, "Y")]
    elif name == "moved-cluster":
        for instance, component in components.items():
            if instance.startswith(prefix + "_"):
                component["x"] += round(TILE_UM * layout["dbu"])
    elif name == "extra-cell":
        components[f"{prefix}_nand2x1_2"] = dict(components[nand])
    elif name == "unfixed":
        components[f"{prefix}_dffhqnx1_0"]["status"] = "PLACED"
    elif name == "wrong-tie":
        take_off((nand, "A"))
        nets[f"{prefix}_lo"].append((nand, "A"))


# Rule for the clusters that a tile must have

def port_registers(layout, cells, standard):
    """Flops that a stream port reaches through at most two standard cells, by stream."""
    masters = {name: component["master"] for name, component in layout["components"].items()}
    net_of = {}
    for net, pins in layout["nets"].items():
        for pin in pins:
            net_of[pin] = net

    def direction(instance, pin):
        return cells[masters[instance]]["pins"].get(pin, {}).get("direction")

    def walk(net, depth, forward, found):
        wanted = "INPUT" if forward else "OUTPUT"
        for instance, pin in layout["nets"].get(net, []):
            if instance == "PIN" or direction(instance, pin) != wanted:
                continue
            master = masters[instance]
            if REGISTER.match(master):
                found.add(instance)
            elif depth > 1 and master in standard:
                for other in cells[master]["outputs" if forward else "inputs"]:
                    if (instance, other) in net_of:
                        walk(net_of[(instance, other)], depth - 1, forward, found)

    registers = {}
    port_nets = {pin[1]: net for net, pins in layout["nets"].items() for pin in pins if pin[0] == "PIN"}
    for stream in STREAMS:
        found = set()
        for port, net in sorted(port_nets.items()):
            if port.startswith(f"{stream}_t"):
                walk(net, 3, layout["ports"].get(port) == "INPUT", found)
        registers[stream] = found
    return registers


def free_slots(layout, sites, tile, width):
    """Stretches of at least width in the rows wholly inside the tile, as (row y, length) in dbu."""
    dbu = layout["dbu"]
    x0, y0, x1, y1 = tile
    slots = []
    for row in layout["rows"]:
        height = round(sites[row["site"]][1] * dbu)
        if row["y"] < y0 or row["y"] + height > y1:
            continue
        step = row["step"]
        low = max(x0, row["x"])
        high = min(x1, row["x"] + row["count"] * step)
        low = row["x"] + math.ceil((low - row["x"]) / step) * step
        high = row["x"] + ((high - row["x"]) // step) * step
        stretches = [(low, high)] if high > low else []
        for ox0, oy0, ox1, oy1 in layout["obstacles_by_row"].get(row["y"], []):
            if oy1 <= row["y"] or oy0 >= row["y"] + height:
                continue
            left = row["x"] + ((ox0 - row["x"]) // step) * step
            right = row["x"] + math.ceil((ox1 - row["x"]) / step) * step
            cut = []
            for a, b in stretches:
                if ox1 <= a or ox0 >= b:
                    cut.append((a, b))
                    continue
                if left > a:
                    cut.append((a, left))
                if right < b:
                    cut.append((right, b))
            stretches = cut
        for a, b in stretches:
            if b - a >= width:
                slots.append((row["y"], b - a))
    return slots


def collect_obstacles(layout, cells, sites):
    """Fixed cells other than spares and fill, and every placement blockage, by row."""
    dbu = layout["dbu"]
    boxes = []
    for name, component in layout["components"].items():
        if component["status"] not in ("FIXED", "COVER") or name.startswith("spare_"):
            continue
        # Skip fill, which the routed layout may hold fixed in every gap left after the spares.
        if FILL.match(component["master"]):
            continue
        boxes.append(component_box(component, cells, dbu))
    boxes += [blockage[1:] for blockage in layout["blockages"]]
    rows = sorted({row["y"] for row in layout["rows"]})
    height = round(sites[layout["rows"][0]["site"]][1] * dbu)
    by_row = {}
    for box in boxes:
        for y in rows[bisect.bisect_right(rows, box[1] - height):bisect.bisect_left(rows, box[3])]:
            by_row.setdefault(y, []).append(box)
    layout["obstacles_by_row"] = by_row
    return len(boxes)


def tile_distance(tile, points):
    x0, y0, x1, y1 = tile
    best = math.inf
    for x, y in points:
        best = min(best, math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1)))
    return best


# Rules

def group(layout):
    clusters = {}
    strays = []
    for name in layout["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            strays.append(name)
            continue
        key = (int(match.group(1)), int(match.group(2)), match.group(3))
        clusters.setdefault(key, {})[match.group(4)] = name
    return clusters, strays


def judge(layout, setup, verbose):
    """Faults of each rule, with the tile table and progress when verbose."""
    cells = setup["cells"]
    sites = setup["sites"]
    expected = setup["expected"]
    dbu = layout["dbu"]
    say = log if verbose else (lambda message: None)
    clusters, strays = group(layout)
    inputs_faults = []

    # Lay the grid over the core
    core = [round(v * dbu) for v in setup["core"]]
    tile_size = round(TILE_UM * dbu)
    columns = math.ceil((core[2] - core[0]) / tile_size)
    tile_rows = math.ceil((core[3] - core[1]) / tile_size)
    say(f"core {(core[2] - core[0]) / dbu:.3f} x {(core[3] - core[1]) / dbu:.3f} um, "
        f"{columns} x {tile_rows} tiles of {TILE_UM:.0f} um")

    # Find the port registers where the spare stage saw them
    # The stage judges the reach on the placed layout, so with --registers-from the registers'
    # places come from that layout too. Legalization and repair move a stray one by 9 um.
    source = setup["registers_from"] or layout
    registers = port_registers(source, cells, setup["standard"])
    points = []
    gone = 0
    for stream in STREAMS:
        say(f"{len(registers[stream])} port registers of {stream}_")
        for name in registers[stream]:
            component = source["components"].get(name)
            if component is None or component["x"] is None:
                gone += 1
                continue
            box = component_box(component, cells, dbu)
            points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if not registers[stream]:
            inputs_faults.append(f"no port registers of {stream}_, so the second clusters cannot be judged "
                                 f"(a routed layout needs --registers-from with its placed DEF)")
    if gone:
        inputs_faults.append(f"{gone} port registers have no place in {'the placed layout' if setup['registers_from'] else 'the layout'}")

    # Find the free stretches and the clusters wanted in each tile
    count = collect_obstacles(layout, cells, sites)
    say(f"{count} obstacles: fixed cells other than spares and fill, and placement blockages, hard and soft")
    width = round(setup["width"] * dbu)
    row_height = round(sites[layout["rows"][0]["site"]][1] * dbu)
    # Registers still move in legalization and repair after the clusters are placed, so a
    # tile within the tolerance of the reach passes with one cluster or two.
    near = (REACH_UM - setup["tolerance"]) * dbu
    far = (REACH_UM + setup["tolerance"]) * dbu
    tiles = {}
    for row_index in range(tile_rows):
        for column in range(columns):
            x0 = core[0] + column * tile_size
            y0 = core[1] + row_index * tile_size
            box = (x0, y0, min(x0 + tile_size, core[2]), min(y0 + tile_size, core[3]))
            slots = free_slots(layout, sites, box, width)
            distance = tile_distance(box, points)
            if not slots:
                allowed = {0}
            elif distance <= near:
                allowed = {2}
            elif distance > far:
                allowed = {1}
            else:
                allowed = {1, 2}
            room_for_two = bool(slots) and max(y for y, _ in slots) - min(y for y, _ in slots) >= 3 * row_height
            tiles[(column, row_index)] = {"box": box, "slots": slots, "distance": distance,
                                          "allowed": allowed, "room_for_two": room_for_two}

    # Check each cluster's place, contents and names
    place_faults = []
    content_faults = []
    for name in strays:
        content_faults.append(f"{name} is a spare instance outside the naming of any cluster")
    for key, members in sorted(clusters.items()):
        column, row_index, letter = key
        prefix = "spare_%02d_%02d_%s" % key
        if letter not in "ab" or (column, row_index) not in tiles:
            content_faults.append(f"{prefix} names no cluster of the grid")
            continue
        if letter == "b" and (column, row_index, "a") not in clusters:
            content_faults.append(f"{prefix} stands in a tile without an 'a' cluster")
        tile = tiles[(column, row_index)]["box"]
        outside = []
        for name in members.values():
            component = layout["components"][name]
            if component["x"] is None:
                outside.append(name)
                continue
            box = component_box(component, cells, dbu)
            if box[0] < tile[0] or box[1] < tile[1] or box[2] > tile[2] or box[3] > tile[3]:
                outside.append(name)
        if outside:
            place_faults.append(f"{prefix} lies outside its tile ({len(outside)} cells, first {outside[0]})")
        missing = sorted(set(expected) - set(members))
        extra = sorted(set(members) - set(expected))
        if missing:
            content_faults.append(f"{prefix} lacks {', '.join(missing)}")
        if extra:
            content_faults.append(f"{prefix} holds cells off the table: {', '.join(extra)}")
        for cell, name in sorted(members.items()):
            component = layout["components"][name]
            if cell in expected and component["master"] != expected[cell][0]:
                content_faults.append(f"{name} is a {component['master']}, expected {expected[cell][0]}")
            if component["status"] != "FIXED":
                content_faults.append(f"{name} is {component['status']}, not FIXED")

    # Count the clusters of each tile
    say("tile   free_um  interface_um  expected  found  cells per cluster")
    for (column, row_index), tile in sorted(tiles.items(), key=lambda item: (item[0][1], item[0][0])):
        letters = sorted(letter for c, r, letter in clusters if (c, r) == (column, row_index))
        found = len(letters)
        longest = max((length for _, length in tile["slots"]), default=0) / dbu
        wanted = "-".join(str(v) for v in sorted(tile["allowed"]))
        sizes = " ".join(f"{letter}:{len(clusters[(column, row_index, letter)])}" for letter in letters) or "-"
        say(f"{column:02d}_{row_index:02d}  {longest:7.3f}  {tile['distance'] / dbu:12.1f}  {wanted:>8}  {found:5d}  {sizes}")
        if found not in tile["allowed"]:
            reason = ""
            if 2 in tile["allowed"] and not tile["room_for_two"]:
                reason = ", no second free stretch three rows from the first"
            place_faults.append(f"tile {column:02d}_{row_index:02d} has {found} clusters, expected {wanted} "
                                f"(longest free stretch {longest:.3f} um, port registers at "
                                f"{tile['distance'] / dbu:.1f} um{reason})")

    # Collect the nets of core_clk and its tree
    net_of = {}
    for net, pins in layout["nets"].items():
        for pin in pins:
            net_of.setdefault(pin, []).append(net)
    masters = {name: component["master"] for name, component in layout["components"].items()}
    start = next((net for net, pins in layout["nets"].items() if ("PIN", "core_clk") in pins), None)
    if start is None:
        inputs_faults.append("no net on port core_clk")
    clock_nets = set()
    todo = [start] if start else []
    while todo:
        net = todo.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for instance, pin in layout["nets"][net]:
            master = masters.get(instance, "")
            if TREE_BUFFER.match(master) and pin in cells[master]["inputs"]:
                for output in cells[master]["outputs"]:
                    todo.extend(net_of.get((instance, output), []))

    # Check the ties and the open outputs
    tie_faults = []
    used = setup["used"]
    checked = 0
    for key, members in sorted(clusters.items()):
        prefix = "spare_%02d_%02d_%s" % key
        for cell, name in sorted(members.items()):
            if name in used or cell not in expected:
                continue
            checked += 1
            master = layout["components"][name]["master"]
            tie = expected[cell][1]
            for pin in cells[master]["inputs"]:
                on = net_of.get((name, pin), [])
                if pin == "CLK" and REGISTER.match(master):
                    if len(on) != 1 or on[0] not in clock_nets:
                        tie_faults.append(f"{name}/{pin} is on {', '.join(on) or 'no net'}, not core_clk or its tree")
                elif on != [f"{prefix}_{tie}"]:
                    tie_faults.append(f"{name}/{pin} is on {', '.join(on) or 'no net'}, expected {prefix}_{tie}")
            for pin in cells[master]["outputs"]:
                on = net_of.get((name, pin), [])
                if tie == "tie":
                    level = "hi" if master == TIE_MASTERS["hi"] else "lo"
                    if on != [f"{prefix}_{level}"]:
                        tie_faults.append(f"{name}/{pin} drives {', '.join(on) or 'no net'}, expected {prefix}_{level}")
                elif on:
                    tie_faults.append(f"{name}/{pin} drives {', '.join(on)}, expected open")
    spares = {name for members in clusters.values() for name in members.values()}
    say(f"ties: {checked} spare instances checked, {len(used & spares)} exempt as used, "
        f"{len(clock_nets)} nets count as core_clk")
    unknown = sorted(used - spares)
    if unknown:
        inputs_faults.append(f"{len(unknown)} names of the used list are no spare instance, first {unknown[0]}")

    second = sum(1 for key in clusters if key[2] == "b")
    say(f"{len(clusters)} clusters ({second} second ones), {len(spares) + len(strays)} spare instances, "
        f"{sum(1 for t in tiles.values() if t['slots'])} of {len(tiles)} tiles with a free stretch of "
        f"{setup['width']:.3f} um, tolerance {setup['tolerance']:.1f} um on the {REACH_UM:.0f} um reach")
    return [("1 clusters per tile, each inside its tile", place_faults),
            ("2 cluster contents, names, FIXED", content_faults),
            ("3 inputs tied, outputs open", tie_faults),
            ("port registers, clock port and used list found", inputs_faults)]


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", required=True, help="cluster contents, flow/spare_cells.tsv")
    parser.add_argument("--config", required=True, help="flow/config.mk, for the core area and the macros")
    parser.add_argument("--lef", nargs="*", help="cell and macro LEFs; by default the platform's")
    parser.add_argument("--tolerance", type=float, default=3.0,
                        help="um either side of the 40 um reach where one or two clusters pass")
    parser.add_argument("--registers-from", help="placed DEF whose netlist and places give the port "
                        "registers, as the spare stage saw them")
    parser.add_argument("--used", help="spare instances that an ECO has used, one a line")
    parser.add_argument("--mutate", choices=sorted(MUTATIONS), help="break one rule on purpose; the check must fail")
    arguments = parser.parse_args()

    # Find the inputs
    settings = read_config(arguments.config)
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = arguments.lef or (
        [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
        + [os.path.join(lef_dir, f"{macro}.lef") for macro in settings.get("MACRO_MASTERS", "").split()])
    optional = [path for path in (arguments.used, arguments.registers_from) if path]
    for path in lefs + [arguments.def_file, arguments.cells] + optional:
        if not os.path.isfile(path):
            log(f"ERROR: missing {path}")
            sys.exit(2)
    if "CORE_AREA" not in settings:
        log(f"ERROR: no CORE_AREA in {arguments.config}")
        sys.exit(2)

    # Read the table and libraries
    contents = read_table(arguments.cells)
    cells, sites = read_lefs(lefs)
    for master in [entry[0] for entry in contents] + list(TIE_MASTERS.values()):
        if master not in cells:
            log(f"ERROR: no LEF view of {master}")
            sys.exit(2)
    expected = {}
    for master, number, tie in contents:
        kind = re.sub(r"_ASAP7_75t_.*$", "", master).lower()
        for index in range(number):
            expected[f"{kind}_{index}"] = (master, tie)
    expected["tiehix1"] = (TIE_MASTERS["hi"], "tie")
    expected["tielox1"] = (TIE_MASTERS["lo"], "tie")
    width = sum(cells[master]["size"][0] for master, _ in expected.values())
    log(f"cluster of {len(expected)} cells, {width:.3f} um wide, from {arguments.cells}")

    # Read the used list
    used = set()
    if arguments.used:
        for line in open(arguments.used):
            name = line.split("#")[0].strip()
            if name:
                used.add(name)
        log(f"{len(used)} spare instances listed as used by an ECO, exempt from the tie rule")

    # Read the layout
    log(f"reading {arguments.def_file}")
    layout = read_def(arguments.def_file)
    unknown = sorted({c["master"] for c in layout["components"].values() if c["master"] not in cells})
    if unknown:
        log(f"ERROR: no LEF view of {', '.join(unknown[:5])}")
        sys.exit(2)
    if not any(name.startswith("spare_") for name in layout["components"]):
        log("ERROR: no spare instances in the layout")
        sys.exit(1)
    log(f"{len(layout['components'])} components, {len(layout['rows'])} rows, {len(layout['nets'])} nets, "
        f"{len(layout['blockages'])} placement blockages")
    setup = {"cells": cells, "sites": sites, "expected": expected, "width": width, "used": used,
             "standard": {name for name, cell in cells.items() if cell["class"] == "CORE"},
             "core": [float(v) for v in settings["CORE_AREA"].split()], "tolerance": arguments.tolerance,
             "registers_from": None}

    # Take the port registers from the layout that the clusters were placed on
    # Repair after placement puts hold buffers and inverter pairs between ports and their
    # registers, so a routed layout no longer shows them within two cells of the ports.
    if arguments.registers_from:
        log(f"reading the port registers' netlist from {arguments.registers_from}")
        setup["registers_from"] = read_def(arguments.registers_from)

    # Judge the layout as read, then mutated
    # A mutation must add a fault of its own, since the layout as read may already fail.
    before = set()
    if arguments.mutate:
        before = {fault for _, faults in judge(layout, setup, False) for fault in faults}
        mutate(layout, group(layout)[0], arguments.mutate)
    rules = judge(layout, setup, True)

    # Report each rule
    failed = False
    for rule, faults in rules:
        for fault in faults[:20]:
            log(f"FAIL: {fault}")
        if len(faults) > 20:
            log(f"FAIL: ... and {len(faults) - 20} more")
        failed = failed or bool(faults)
        log(f"{'FAIL' if faults else 'PASS'} rule {rule}: {len(faults)} faults")
    if arguments.mutate:
        new = [fault for _, faults in rules for fault in faults if fault not in before]
        if new:
            log(f"mutation {arguments.mutate} caught: {new[0]}")
        else:
            log(f"mutation {arguments.mutate} not caught: no fault beyond those of the layout as read")
    if failed:
        sys.exit(1)
    log("spare cell rules hold")


if __name__ == "__main__":
    main()
