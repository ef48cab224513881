#!/usr/bin/env python3
"""Open the reserved M7 tracks in a block abstract."""

import argparse
import re
import sys

# The abstract writer grows and merges the block's M7 shapes, its own obstructions over the
# reserved tracks included, into one obstruction over the whole die. Each reserved track is
# cut out of it again, as wide as the block's obstruction plus the layer's spacing on both
# sides, so that a wire of the top on the track is clear of every shape of the block.


def log(message):
    print(f"open_tracks: {message}", flush=True)


def fail(message):
    print(f"open_tracks: ERROR: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def layer_rules(tech_lef, layer):
    text = open(tech_lef).read()
    body = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}", text, re.S | re.M)
    if not body:
        fail(f"{layer} is not in {tech_lef}")
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body.group(1), re.M)
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body.group(1), re.M)
    return float(width.group(1)), float(spacing.group(1))


def reserved_tracks(def_path, layer):
    """Tracks that the block obstructs over the die's full height, with the track grid."""
    text = open(def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    grid = re.search(rf"^TRACKS\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+{layer}\s*;", text, re.M)
    if not grid:
        fail(f"no {layer} tracks in {def_path}")
    start, count, step = (int(v) for v in grid.groups())
    blockages = re.findall(rf"-\s+LAYER\s+{layer}\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    full_height = [(int(x0), int(x1)) for x0, y0, x1, y1 in blockages if int(y0) <= die[1] and int(y1) >= die[3]]
    return dbu, (start, count, step), sorted(full_height)


def cut(rectangles, channels):
    """Subtract vertical channels (x0, x1) from rectangles (x0, y0, x1, y1)."""
    for channel_x0, channel_x1 in channels:
        pieces = []
        for x0, y0, x1, y1 in rectangles:
            if channel_x1 <= x0 or channel_x0 >= x1:
                pieces.append((x0, y0, x1, y1))
                continue
            if channel_x0 > x0:
                pieces.append((x0, y0, channel_x0, y1))
            if channel_x1 < x1:
                pieces.append((channel_x1, y0, x1, y1))
        rectangles = pieces
    return rectangles


def merge(rectangles):
    """Join rectangles of equal x span that abut in y."""
    merged = []
    for x0, y0, x1, y1 in sorted(rectangles):
        if merged and merged[-1][0] == x0 and merged[-1][2] == x1 and merged[-1][3] == y0:
            merged[-1] = (x0, merged[-1][1], x1, y1)
        else:
            merged.append((x0, y0, x1, y1))
    return merged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract as written")
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout of the block")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--every", type=int, default=3, help="every Nth track from the west edge is reserved")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Find the reserved tracks
    width, spacing = layer_rules(arguments.tech_lef, arguments.layer)
    dbu, (start, count, step), obstructed = reserved_tracks(arguments.def_path, arguments.layer)
    expected = [start + index * step for index in range(arguments.every - 1, count, arguments.every)]
    centres = [(x0 + x1) // 2 for x0, x1 in obstructed]
    if centres != expected:
        fail(f"the block obstructs {len(centres)} {arguments.layer} tracks, "
             f"not every {arguments.every}th of {count} ({len(expected)})")
    clearance = round(spacing * dbu)
    channels = [(x0 - clearance, x1 + clearance) for x0, x1 in obstructed]
    log(f"{len(channels)} reserved {arguments.layer} tracks of {count}, opened "
        f"{(channels[0][1] - channels[0][0]) / dbu:.3f} um wide (wire {width:.3f} um, spacing {spacing:.3f} um)")

    # Cut the channels out of the layer's obstructions
    lines = open(arguments.lef).read().split("\n")
    output = []
    in_obs = False
    layer = None
    before = []
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        elif in_obs and stripped.startswith("LAYER"):
            layer = stripped.split()[1]
        if in_obs and layer == arguments.layer and stripped.startswith("RECT"):
            values = stripped.rstrip(";").split()[1:]
            if len(values) != 4:
                fail(f"unexpected obstruction: {stripped}")
            before.append(tuple(round(float(v) * dbu) for v in values))
            continue
        if in_obs and layer == arguments.layer and stripped.startswith("LAYER"):
            output.append(line)
            output.append("@obstructions@")
            continue
        output.append(line)
    if not before:
        fail(f"the abstract has no {arguments.layer} obstruction")
    after = merge(cut(before, channels))
    indent = "     "
    text = "\n".join(f"{indent}RECT  {x0 / dbu:.3f} {y0 / dbu:.3f} {x1 / dbu:.3f} {y1 / dbu:.3f} ;" for x0, y0, x1, y1 in after)
    output = [text if line == "@obstructions@" else line for line in output]
    open(arguments.out, "w").write("\n".join(output))

    # Check that no obstruction is left in a channel
    blocked = sum(1 for x0, x1 in channels if any(r[0] < x1 and r[2] > x0 for r in after))
    if blocked:
        fail(f"{blocked} reserved tracks are still obstructed")
    log(f"{arguments.layer} obstructions: {len(before)} as written, {len(after)} with the tracks open")
    log(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
