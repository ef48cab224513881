#!/usr/bin/env python3
# Tree exit cycles and lane latency

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lane

LATENCY_LIMIT = 290

# Pipeline stages around the tree, in cycles
STAGES_BEFORE = {
    "read_to_chip": 3,
    "window_select": 2,
    "descramble": 1,
    "weight": 3,
}
STAGES_AFTER = {
    "code_select": 2,
    "lane_sum": 2,
    "combine": 3,
}


def tree_exits():
    """Exit cycle of every node from the cycle-by-cycle tree, checked against the closed form."""
    rng = np.random.default_rng(7)
    chips = rng.integers(-128, 128, (1, lane.CHIPS)) + 1j * rng.integers(-128, 128, (1, lane.CHIPS))
    following = rng.integers(-128, 128, (1, lane.CHIPS)) + 1j * rng.integers(-128, 128, (1, lane.CHIPS))
    outputs, _ = lane.tree_cycles(chips, following, rng=rng)
    nodes, exits = lane.tree_nodes_from_cycles(outputs)

    direct = lane.tree_direct(chips)
    for level in range(1, lane.LEVELS + 1):
        if not np.array_equal(nodes[level], direct[level]):
            raise SystemExit(f"level {level}: the cycle model differs from the butterfly")
        for code in range(1 << level):
            for symbol in range(lane.CHIPS >> level):
                if exits[level][code, symbol] != lane.node_exit_cycle(level, code, symbol):
                    raise SystemExit(f"C({1 << level},{code}) symbol {symbol}: exit differs from the closed form")
    return exits


def parse_stages(pairs):
    stages = {**STAGES_BEFORE, **STAGES_AFTER}
    for pair in pairs:
        name, _, value = pair.partition("=")
        if name not in stages:
            raise SystemExit(f"unknown stage {name}; stages are {', '.join(stages)}")
        stages[name] = int(value)
    return stages


def main():
    parser = argparse.ArgumentParser(description="Print node exit cycles and check the lane latency")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=CYCLES",
                        help="override a pipeline stage count")
    parser.add_argument("--extra-stages", type=int, default=0, help="cycles added anywhere in the pipeline")
    parser.add_argument("--drain", action="store_true",
                        help="assume every node drains the whole tree (8 + 255 cycles)")
    parser.add_argument("--limit", type=int, default=LATENCY_LIMIT)
    args = parser.parse_args()

    stages = parse_stages(args.stage)
    before = sum(stages[name] for name in STAGES_BEFORE)
    after = sum(stages[name] for name in STAGES_AFTER)
    last_chip = lane.CHIPS - 1

    print("checking the cycle model of the tree against the butterfly and the closed form")
    exits = tree_exits()

    print()
    print("Exit cycles, counted from T (chip 0 entering level 1); the last chip enters at T + 255")
    print(f"{'set':>3}  {'node':<10} {'symbols':>7} {'first':>6} {'last':>6}")
    worst = (0, None)
    for node_set in range(10):
        nodes = [(lane.CHIPS, 0)] + list(lane.NODE_SETS[node_set])
        set_last = 0
        for sf, code in nodes:
            level = sf.bit_length() - 1
            cycles = exits[level][code]
            first, last = int(cycles.min()), int(cycles.max())
            set_last = max(set_last, last)
            print(f"{node_set:>3}  C({sf},{code})".ljust(16) + f"{len(cycles):>7} {first:>6} {last:>6}")
        tree = lane.LEVELS + last_chip if args.drain else set_last - last_chip
        latency = before + tree + after + args.extra_stages
        print(f"     set {node_set}: last node at T + {set_last}, latency {latency} cycles")
        if latency > worst[0]:
            worst = (latency, node_set)

    print()
    print("Latency from a finger-block's last sample-buffer read to its last combine-buffer write")
    for name, value in stages.items():
        print(f"  {name:<14} {value:>4}")
    if args.extra_stages:
        print(f"  {'extra':<14} {args.extra_stages:>4}")
    print(f"  tree           {'8 + 255 (drain)' if args.drain else 'from the exit cycles'}")
    latency, node_set = worst
    print(f"worst latency {latency} cycles (node set {node_set}), limit {args.limit}")
    if latency > args.limit:
        print("LATENCY FAIL")
        return 1
    print("LATENCY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
