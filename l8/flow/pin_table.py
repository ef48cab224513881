#!/usr/bin/env python3
"""Pin table of the eight-lane derivative"""

import argparse
import difflib
import os
import re
import sys

SIDES = ("west", "north", "east", "south")
COLUMNS = ("pin", "side", "layer", "x", "y", "width", "height", "orient")
PITCH = 96
HALO = 2000


def log(message):
    print(f"l8_pin_table: {message}", flush=True)


def fail(message):
    log(f"ERROR: {message}")
    sys.exit(1)


def read_order(path):
    """Rows of the four-lane table, which give each pin's side, layer, size and place in its bus order."""
    columns = None
    rows = []
    for line in open(path):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if columns is None:
            columns = fields
            continue
        row = dict(zip(columns, fields))
        for column in ("x", "y", "width", "height"):
            row[column] = int(row[column])
        rows.append(row)
    if not rows:
        fail(f"{path} holds no pins")
    return rows


def read_floorplan(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(v) for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())

    # The rows' extent is the core
    rows = [tuple(int(v) for v in row) for row in re.findall(
        r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)]
    if not rows:
        fail(f"{path} has no rows")
    heights = sorted({row[1] for row in rows})
    row_height = min(high - low for low, high in zip(heights, heights[1:]))
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + row_height)

    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        tracks.setdefault((layer, axis), (int(start), int(step)))

    macros = {}
    body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for statement in body.split(";"):
        match = re.search(r"-\s+(\S+)\s+(fake\S+).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            macros[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return units, die, core, tracks, macros


def find_macro(macros, master, path):
    found = [(name, x, y) for name, (kind, x, y) in macros.items() if kind == master and name.startswith(path)]
    if len(found) != 1:
        fail(f"{len(found)} instances of {master} at {path}, expected one")
    return found[0][1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF of the derivative with its macros placed")
    parser.add_argument("--order", default="flow/pin_positions.tsv", help="the four-lane block's pin table")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    arguments = parser.parse_args()

    order = read_order(arguments.order)
    dbu, die, core, tracks, macros = read_floorplan(arguments.def_file)
    log(f"core {core[0]} {core[1]} {core[2]} {core[3]}, die {' '.join(str(v) for v in die)}, {len(macros)} macros")

    # Macro sizes from the platform's views
    sizes = {}
    for master in ("fakeram7_256x256", "fakeram_256x64", "fakeram7_128x64"):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(os.path.join(arguments.platform, "lef", f"{master}.lef")).read())
        sizes[master] = tuple(round(float(v) * dbu) for v in size.groups())

    # Centre of each edge's group on the logic it feeds
    # The sample pins face the west pair's band, which holds the ingress, the north pins the
    # packet units between the two user contexts, the symbol pins the gap below the east pair,
    # where the register slice stands, and the south pins the core's middle.
    _, south_y = find_macro(macros, "fakeram7_256x256", "g_copy[0].u_bank.u_buf_ant0.")
    _, north_y = find_macro(macros, "fakeram7_256x256", "g_copy[1].u_bank.u_buf_ant0.")
    _, east_y = find_macro(macros, "fakeram7_256x256", "g_copy[2].u_bank.u_buf_ant0.")
    low_x, _ = find_macro(macros, "fakeram7_128x64", "u_ctx.u_uctx.u_ram")
    high_x, _ = find_macro(macros, "fakeram7_128x64", "u_ctx.u_uctx.g_high.")
    buffer_h = sizes["fakeram7_256x256"][1]
    centres = {"west": (south_y + buffer_h + north_y) // 2,
               "north": (low_x + high_x + sizes["fakeram7_128x64"][0]) // 2,
               "east": (core[1] + east_y - HALO) // 2,
               "south": (core[0] + core[2]) // 2}

    # Place each edge's pins in the four-lane order, one every second track of their layer
    placed = []
    for side in SIDES:
        rows = [row for row in order if row["side"] == side]
        layer = rows[0]["layer"]
        axis = "Y" if side in ("west", "east") else "X"
        if (layer, axis) not in tracks:
            fail(f"no {axis} tracks of {layer} in {arguments.def_file}")
        start, step = tracks[(layer, axis)]
        if PITCH % step:
            fail(f"the pin pitch of {PITCH} is not a whole number of {layer} tracks ({step})")
        first = centres[side] - (len(rows) - 1) * PITCH // 2
        first = start + round((first - start) / step) * step
        for index, row in enumerate(rows):
            along = first + index * PITCH
            depth = row["height"] if side in ("north", "south") else row["width"]
            if side == "west":
                x, y = die[0] + depth // 2, along
            elif side == "east":
                x, y = die[2] - depth // 2, along
            elif side == "south":
                x, y = along, die[1] + depth // 2
            else:
                x, y = along, die[3] - depth // 2
            placed.append({**row, "x": x, "y": y})
        span = (first, first + (len(rows) - 1) * PITCH)
        log(f"{side}: {len(rows)} pins on {layer} from {span[0] / dbu:.3f} to {span[1] / dbu:.3f} um, "
            f"centred on {centres[side] / dbu:.3f}")

    lines = ["# rake_slice_l8 pin positions, written by l8/flow/pin_table.py from the derivative's macro placement",
             "# and the side, layer, size and bus order of flow/pin_positions.tsv. Regenerate the table rather than edit it.",
             f"# units {dbu} per um, die {' '.join(str(v) for v in die)}",
             "# x and y give the centre of the pin's shape, width and height its size, all in DEF units",
             "\t".join(COLUMNS)]
    lines += ["\t".join(str(pin[column]) for column in COLUMNS) for pin in placed]
    text = "\n".join(lines) + "\n"

    if arguments.check:
        current = open(arguments.out).read()
        if current != text:
            sys.stdout.writelines(difflib.unified_diff(current.splitlines(True), text.splitlines(True),
                                                       arguments.out, "regenerated", n=0))
            fail(f"{arguments.out} differs from the table that the floorplan gives")
        log(f"{arguments.out} is current, {len(placed)} pins")
        return
    with open(arguments.out, "w") as table:
        table.write(text)
    log(f"wrote {len(placed)} pins to {arguments.out}")


if __name__ == "__main__":
    main()
