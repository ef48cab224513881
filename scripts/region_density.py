#!/usr/bin/env python3
# Cell density and routing congestion by region of the eight-lane floorplan
#
# Reads a placed or routed DEF of rake_slice_l8, finds its regions from the macros (each half's
# lanes, the central strip, the bands and channels of both sample buffer pairs and the gaps
# below the pairs), and reports the share of each region's free area that
# standard cells cover, fill, decap and taps left out. With --heatmap, a routing congestion map
# written by the picture step (one gcell a line: x0, y0, x1, y1, usage in percent), it also
# reports each region's mean, 90th percentile and worst gcell usage.

import argparse
import csv
import glob
import os
import re
import sys


def log(message):
    print(f"region_density: {message}", flush=True)


def fail(message):
    log(f"ERROR: {message}")
    sys.exit(1)


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for match in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                                                 text, re.M)]
    if not rows:
        fail(f"{path} has no rows")
    row_height = min(b - a for a, b in zip(sorted({r[1] for r in rows}), sorted({r[1] for r in rows})[1:]))
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + row_height)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells, macros = [], {}
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        box = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        if master.startswith("fake"):
            macros[name.replace("\\", "")] = box
        else:
            cells.append((master, box))
    return core, cells, macros


def find(macros, pattern):
    found = [box for name, box in macros.items() if re.search(pattern, name)]
    if not found:
        fail(f"no macro matches {pattern}")
    return found


def regions_of(core, macros, halo):
    """Regions as boxes, from the placed macros."""
    x0, y0, x1, y1 = core
    column = {(copy, antenna): find(macros, rf"g_copy\[{copy}\]\.u_bank\.u_buf_ant{antenna}\.")[0]
              for copy in range(4) for antenna in (0, 1)}
    trees = {lane: find(macros, rf"g_lane\[{lane}\]\.u_lane\.u_tree\.u_tree_mem\.")[0] for lane in range(8)}

    west_x1 = max(box[2] for box in (column[(0, 0)], column[(0, 1)]))
    east_x0 = min(box[0] for box in (column[(2, 0)], column[(2, 1)]))
    tree_west_x0 = min(trees[lane][0] for lane in range(4))
    tree_east_x1 = max(trees[lane][2] for lane in range(4, 8))
    pairs_low = min(column[(copy, 0)][1] for copy in (0, 2))

    def channel(copy):
        a, b = sorted((column[(copy, 0)], column[(copy, 1)]))
        return (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))

    return [
        ("west lanes", (west_x1 + halo, y0, tree_west_x0 - halo, y1)),
        ("central strip", (tree_west_x0 - halo, y0, tree_east_x1 + halo, y1)),
        ("east lanes", (tree_east_x1 + halo, y0, east_x0 - halo, y1)),
        ("west band", (x0, column[(0, 0)][3], west_x1, column[(1, 0)][1])),
        ("east band", (east_x0, column[(2, 0)][3], x1, column[(3, 0)][1])),
        ("west channels", channel(0), channel(1)),
        ("east channels", channel(2), channel(3)),
        ("south-west gap", (x0, y0, west_x1 + halo, pairs_low)),
        ("south-east gap", (east_x0 - halo, y0, x1, pairs_low)),
    ]


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def read_heatmap(path):
    gcells = []
    with open(path) as handle:
        for row in csv.reader(handle):
            if not row or not re.match(r"-?[\d.]", row[0]):
                continue
            x0, y0, x1, y1, value = (float(v) for v in row[:5])
            gcells.append(((x0 + x1) / 2, (y0 + y1) / 2, value))
    if not gcells:
        fail(f"{path} holds no gcells")
    return gcells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--heatmap", help="routing congestion by gcell, from the picture step")
    parser.add_argument("--lef-dir", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lef"))
    parser.add_argument("--halo", type=float, default=2.0, help="macro keep-out in um")
    arguments = parser.parse_args()

    lefs = glob.glob(os.path.join(arguments.lef_dir, "*.lef"))
    if not lefs:
        fail(f"no LEF files in {arguments.lef_dir}")
    sizes = cell_sizes(lefs)
    log(f"reading {arguments.def_path}")
    core, cells, macros = read_def(arguments.def_path, sizes)
    if len(macros) != 27:
        fail(f"{len(macros)} macros in the DEF, expected 27")
    regions = regions_of(core, macros, arguments.halo)
    gcells = read_heatmap(arguments.heatmap) if arguments.heatmap else []

    skipped = re.compile(r"^(FILLER|DECAP|TAPCELL|FILL)")
    header = f"{'region':<18} {'area um2':>9} {'free um2':>9} {'cells um2':>9} {'density':>8}"
    if gcells:
        header += f" {'mean':>6} {'p90':>6} {'worst':>6} {'>90%':>6}"
    log(header)
    for name, *boxes in regions:
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        taken = sum(overlap(box, m) for box in boxes for m in macros.values())
        covered = sum(overlap(box, c) for box in boxes for master, c in cells if not skipped.match(master))
        free = area - taken
        line = f"{name:<18} {area:>9.0f} {free:>9.0f} {covered:>9.0f} {100 * covered / free:>7.1f}%"
        if gcells:
            values = sorted(v for x, y, v in gcells if any(inside((x, y), box) for box in boxes)
                            and not any(inside((x, y), m) for m in macros.values()))
            if not values:
                fail(f"no gcells in region {name}")
            mean = sum(values) / len(values)
            p90 = values[int(0.9 * (len(values) - 1))]
            hot = sum(1 for v in values if v > 90.0)
            line += f" {mean:>5.1f}% {p90:>5.1f}% {values[-1]:>5.1f}% {hot:>6}"
        log(line)


if __name__ == "__main__":
    main()
