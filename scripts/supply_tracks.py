#!/usr/bin/env python3
"""Share of routing tracks taken by the supply straps of a routed DEF."""

import argparse
import re
import sys

# Layers with straps between the rails and the mesh, with their preferred direction, wire
# width and spacing from the technology LEF (um)
LAYERS = {
    "M5": ("X", 0.024, 0.024),
    "M6": ("Y", 0.032, 0.032),
    "M7": ("X", 0.032, 0.032),
}


def log(message):
    print(f"supply_tracks: {message}", flush=True)


def merged_length(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()
    text = open(arguments.def_file).read()

    # Read units, core rows, tracks and reserved M7 tracks
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = [(int(x), int(y), int(n) * int(step)) for x, y, n, step in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        log("ERROR: no rows in the DEF")
        sys.exit(2)
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows),
            max(r[1] for r in rows) + (sorted({r[1] for r in rows})[1] - sorted({r[1] for r in rows})[0]))
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        if layer in LAYERS and LAYERS[layer][0] == axis:
            tracks[layer] = [int(start) + i * int(step) for i in range(int(count))]
    reserved = set()
    for x0, y0, x1, y1 in re.findall(r"- LAYER M7 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text):
        reserved.add((int(x0) + int(x1)) // 2)

    # Read the straps of VDD and VSS
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {layer: [] for layer in LAYERS}
    for layer, width, ax, ay, bx, by in re.findall(
            r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", special):
        if layer not in LAYERS or bx == "*" and by == "*":
            continue
        bx = ax if bx == "*" else bx
        by = ay if by == "*" else by
        straps[layer].append((int(width), int(ax), int(ay), int(bx), int(by)))

    # Measure the blocked length of each track inside the core
    status = 0
    for layer, (axis, wire, spacing) in LAYERS.items():
        if layer not in tracks:
            log(f"ERROR: no {axis} tracks for {layer}")
            sys.exit(2)
        low, high = (core[0], core[2]) if axis == "X" else (core[1], core[3])
        span_low, span_high = (core[1], core[3]) if axis == "X" else (core[0], core[2])
        lanes = [t for t in tracks[layer] if low <= t <= high]
        free = [t for t in lanes if not (layer == "M7" and t in reserved)]
        reach = round((wire / 2 + spacing) * dbu)
        blocked = {}
        for width, ax, ay, bx, by in straps[layer]:
            across = ax if axis == "X" else ay
            along = sorted((ay, by) if axis == "X" else (ax, bx))
            if (ax != bx) if axis == "X" else (ay != by):
                continue
            for track in free:
                if abs(track - across) < width / 2 + reach:
                    start, end = max(along[0], span_low), min(along[1], span_high)
                    if end > start:
                        blocked.setdefault(track, []).append((start, end))
        total = len(free) * (span_high - span_low)
        taken = sum(merged_length(intervals) for intervals in blocked.values())
        share = 100.0 * taken / total if total else 0.0
        kind = "free tracks (reserved tracks left out)" if layer == "M7" else "tracks"
        log(f"{layer}: {len(straps[layer])} strap segments take {share:.1f}% of {len(free)} {kind} over the core")
        if not straps[layer]:
            log(f"ERROR: no {layer} straps")
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
