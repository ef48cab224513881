#!/usr/bin/env python3
# Cell density in the sample-buffer channels
#
# Reads a placed or routed DEF and the cell LEFs, finds the two sample-buffer columns of each
# half (u_buf_ant0 west, u_buf_ant1 east) and reports the share of the channel between them
# that standard cells cover, fill, decap and taps left out.

import argparse
import glob
import os
import re
import sys


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for match in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lef"))
    arguments = parser.parse_args()

    sizes = cell_sizes(glob.glob(os.path.join(arguments.lef_dir, "*.lef")))
    text = open(arguments.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        placed.append((name, master, int(x) / units, int(y) / units, orient))

    buffers = {}
    for name, master, x, y, orient in placed:
        found = re.search(r"g_copy\\?\[(\d)\\?\]\.u_bank\.u_buf_ant(\d)", name)
        if found and master.startswith("fakeram"):
            width, height = sizes[master]
            buffers[(int(found.group(1)), int(found.group(2)))] = (x, y, x + width, y + height)
    if len(buffers) != 4:
        sys.exit(f"channel_density: found {len(buffers)} sample buffers, expected 4")

    skipped = re.compile(r"^(FILLER|DECAP|TAPCELL|FILL)")
    for copy in (0, 1):
        west = buffers[(copy, 0)]
        east = buffers[(copy, 1)]
        box = (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))
        area = (box[2] - box[0]) * (box[3] - box[1])
        covered = 0.0
        count = 0
        for name, master, x, y, orient in placed:
            if master not in sizes or master.startswith("fake") or skipped.match(master):
                continue
            width, height = sizes[master]
            overlap_x = min(x + width, box[2]) - max(x, box[0])
            overlap_y = min(y + height, box[3]) - max(y, box[1])
            if overlap_x > 0 and overlap_y > 0:
                covered += overlap_x * overlap_y
                count += 1
        print(f"channel_density: copy {copy}: {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um, "
              f"{count} cells, {100 * covered / area:.1f}% covered")


if __name__ == "__main__":
    main()
