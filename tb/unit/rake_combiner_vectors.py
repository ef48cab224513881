#!/usr/bin/env python3
"""Combiner unit test vectors."""

import argparse
import os
import random

PASS_CYCLES = 260
TREE_START = 14        # pass start to chip 0 entering the tree
START_LEAD = 5         # out_start at T + 5, with the previous pass's last output
READY_LATENCY = 12     # last lane output to block ready, approximate
SF4_DELAY = 3          # code select holds the SF4 stream back against the others
SYMBOLS = {0: 1, 1: 65, 2: 33, 3: 17, 4: 9, 5: 5, 6: 3, 7: 2, 8: 65, 9: 193}


def bitrev(value, bits):
    result = 0
    for b in range(bits):
        if value >> b & 1:
            result |= 1 << (bits - 1 - b)
    return result


# A value at input position i of level L leaves the tree at T + 2^(L-1) + L - 1 + i.
def exit_offset(level, code, group):
    q = bitrev(code, level)
    half = 1 << (level - 1)
    if q < half:
        position = group * (1 << level) + half + q
    else:
        position = (group + 1) * (1 << level) + q - half
    return half + level - 1 + position


def node_entries(nodeset):
    """(cycle offset from T, entry) for every entry of a node set."""
    entries = [(exit_offset(8, 0, 0), 0)]
    if nodeset == 0:
        return entries
    if nodeset <= 7:
        level = nodeset + 1
        codes = [(1 << level) // 4]
    elif nodeset == 8:
        level, codes = 2, [1]
    else:
        level, codes = 2, [1, 3, 2]
    count = 256 >> level
    delay = SF4_DELAY if level == 2 else 0
    for rank, code in enumerate(codes):
        for group in range(count):
            entries.append((exit_offset(level, code, group) + delay, 1 + rank * count + group))
    return sorted(entries)


def sat16(value):
    return max(-32768, min(32767, value))


def pack_entry(i, q):
    return ((q & 0xffff) << 16) | (i & 0xffff)


def symmetric(value):
    """A symbol of -32768 leaves the slice as -32767 (slice specification, Combining)."""
    return -32767 if value == -32768 else value


def build(lanes, scenario, seed):
    rng = random.Random(seed)
    passes_per_user = 8 // lanes

    # users of the run: (user, valid, nodeset)
    users = []
    if scenario == "basic":
        sets = list(range(10)) + [9, 5, 7, 0, 8, 9, 2, 6]
        for n, nodeset in enumerate(sets):
            users.append((n, n not in (4, 11), nodeset))
        stalls = [(0, 0)]
    elif scenario == "stall":
        # an 800-cycle stall from the ready time of user 2, then a short one
        sets = [3, 4, 2, 6, 1, 5, 3, 4, 6, 2, 5, 3]
        for n, nodeset in enumerate(sets):
            users.append((n, True, nodeset))
        stalls = []
    elif scenario.startswith("heavy"):
        # a node set 9 block stalled for the given length, then users of the
        # given node set (heavy280 or heavy280n8)
        follower = int(scenario.split("n")[1]) if "n" in scenario[5:] else 9
        for n in range(8):
            users.append((n, True, 9 if n < 2 else follower))
        stalls = []
    elif scenario.startswith("full"):
        # every user valid at one node set with the decoder always ready (full9)
        for n in range(int(scenario[5:] or 24)):
            users.append((n, True, int(scenario[4])))
        stalls = []
    else:
        raise SystemExit("unknown scenario " + scenario)

    first_pass = 100
    pass_list = []
    for user, valid, nodeset in users:
        for k in range(passes_per_user):
            pass_list.append(dict(user=user, valid=valid, nodeset=nodeset, first=(k == 0),
                                  last=(k == passes_per_user - 1), user_block=rng.randrange(150),
                                  cell_block=rng.randrange(150)))
    # the tags of a user's passes agree
    for p, info in enumerate(pass_list):
        if not info["first"]:
            info["user_block"] = pass_list[p - 1]["user_block"]
            info["cell_block"] = pass_list[p - 1]["cell_block"]

    total = first_pass + PASS_CYCLES * (len(pass_list) + 1) + 3000
    ctrl = [0] * total
    tags = [0] * total
    sel_vals = [[0] * lanes for _ in range(total)]
    dpcch_vals = [[0] * lanes for _ in range(total)]
    tready = [1] * total

    def lane_value(level_hint):
        # mostly moderate values, some at full scale to reach the clamp
        if rng.random() < 0.08:
            return rng.choice([-32768, 32767, -32000, 32000])
        bound = 1 << min(15, 8 + level_hint)
        return rng.randrange(-bound, bound)

    acc = {}
    block_ready = {}
    claims = []
    for p, info in enumerate(pass_list):
        start = first_pass + PASS_CYCLES * p
        tree = start + TREE_START
        out_start = tree + START_LEAD
        tag_word = ((info["nodeset"] << 40) | (info["cell_block"] << 32) | (info["user_block"] << 24)
                    | (info["user"] << 16))
        flags = (int(info["first"]) << 2) | (int(info["last"]) << 3) | (int(info["valid"]) << 4)
        ctrl[out_start] |= 1
        ctrl[tree + 266] |= 2
        for c in range(out_start, out_start + PASS_CYCLES):
            tags[c] = tag_word | flags
        key = info["user"]
        if info["first"] and info["valid"]:
            claims.append((out_start + 1, key))
            acc[key] = [[0, 0] for _ in range(SYMBOLS[info["nodeset"]])]
        if not info["valid"]:
            continue
        last_cycle = 0
        for offset, entry in node_entries(info["nodeset"]):
            cycle = tree + offset
            last_cycle = max(last_cycle, cycle)
            values = [(lane_value(info["nodeset"]), lane_value(info["nodeset"])) for _ in range(lanes)]
            total_i = sum(v[0] for v in values)
            total_q = sum(v[1] for v in values)
            previous = acc[key][entry] if not info["first"] else [0, 0]
            acc[key][entry] = [sat16(previous[0] + total_i), sat16(previous[1] + total_q)]
            if entry == 0:
                ctrl[cycle] |= 1 << 6
                for lane in range(lanes):
                    dpcch_vals[cycle][lane] = pack_entry(*values[lane])
            else:
                ctrl[cycle] |= (1 << 5) | (entry << 8)
                for lane in range(lanes):
                    sel_vals[cycle][lane] = pack_entry(*values[lane])
        if info["last"]:
            block_ready[key] = (last_cycle + READY_LATENCY, dict(info), [list(a) for a in acc[key]])

    # place the stalls
    order = sorted(block_ready.items(), key=lambda item: item[1][0])
    if scenario == "stall":
        stalls = [(order[2][1][0], 800), (order[8][1][0] + 40, 150)]
    elif scenario.startswith("heavy"):
        stalls = [(order[1][1][0], int(scenario[5:].split("n")[0]))]
    if scenario == "basic":
        # light back-pressure, every third cycle low
        for c in range(first_pass, total):
            if c % 3 == 0:
                tready[c] = 0
    for begin, length in stalls:
        for c in range(begin, begin + length):
            tready[c] = 0

    # Stream in order of readiness under the claim rule. This timing model ignores
    # the combine buffer's port sharing, so stalls stay clear of heavy node sets.
    halves = {0: None, 1: None}     # half -> [user, state, ready, commit, finish]
    beats_out = []
    drop_count = 0
    drop_flag = 0
    queue = []
    busy = None
    pending_beats = 0
    claim_at = {c: u for c, u in claims}
    ready_at = {}
    for user, (cycle, info, values) in block_ready.items():
        ready_at.setdefault(cycle, []).append(user)
    margins = []
    dropped_users = set()
    for c in range(total):
        if c in claim_at:
            user = claim_at[c]
            half = user & 1
            old = halves[half]
            if old is not None and old[1] == "send":
                drop_count += 1
                drop_flag = 1
                dropped_users.add(user)
                margins.append(abs(c - old[4]) if old[4] else 10 ** 6)
            else:
                if old is not None and old[1] == "ready":
                    drop_count += 1
                    drop_flag = 1
                    dropped_users.add(old[0])
                    queue.remove(old[0])
                    margins.append(abs(c - old[2]))
                halves[half] = [user, "accum", None, None, None]
        for user in ready_at.get(c, []):
            half = user & 1
            if user in dropped_users:
                continue
            halves[half][1] = "ready"
            halves[half][2] = c
            queue.append(user)
        if busy is None and queue:
            user = queue.pop(0)
            half = user & 1
            halves[half][1] = "send"
            halves[half][3] = c
            _, info, values = block_ready[user]
            words = [values[i:i + 2] for i in range(0, len(values), 2)]
            header = ((info["user"] << 56) | (info["user_block"] << 48) | (info["cell_block"] << 40)
                      | (info["nodeset"] << 36) | (len(values) << 28) | (drop_flag << 27) | drop_count)
            drop_flag = 0
            beats_out.append((0, header))
            for n, word in enumerate(words):
                word = [[symmetric(value) for value in entry] for entry in word]
                data = pack_entry(*word[0])
                if len(word) == 2:
                    data |= pack_entry(*word[1]) << 32
                beats_out.append((int(n == len(words) - 1), data))
            busy = user
            pending_beats = 1 + len(words)
            send_from = c + 3
        if busy is not None and c >= send_from and tready[c]:
            pending_beats -= 1
            if pending_beats == 0:
                half = busy & 1
                halves[half][4] = c
                halves[half] = None
                busy = None
    return dict(ctrl=ctrl, tags=tags, sel=sel_vals, dpcch=dpcch_vals, tready=tready, beats=beats_out,
                drops=drop_count, margins=margins, total=total, lanes=lanes, dropped=sorted(dropped_users))


def write(run, folder):
    os.makedirs(folder, exist_ok=True)
    lanes = run["lanes"]
    with open(os.path.join(folder, "stim.hex"), "w") as f:
        f.write("// generated by tb/unit/rake_combiner_vectors.py\n")
        for c in range(run["total"]):
            word = run["ctrl"][c] | (run["tready"][c] << 7) | run["tags"][c]
            line = 0
            for lane in reversed(range(lanes)):
                line = (line << 32) | run["dpcch"][c][lane]
            for lane in reversed(range(lanes)):
                line = (line << 32) | run["sel"][c][lane]
            line = (line << 64) | word
            f.write("%0*x\n" % ((64 + 64 * lanes) // 4, line))
    with open(os.path.join(folder, "expect.hex"), "w") as f:
        f.write("// generated by tb/unit/rake_combiner_vectors.py\n")
        for last, data in run["beats"]:
            f.write("%017x\n" % ((last << 64) | data))
    with open(os.path.join(folder, "config.hex"), "w") as f:
        f.write("// generated by tb/unit/rake_combiner_vectors.py\n")
        f.write("%08x\n%08x\n%08x\n" % (run["total"], len(run["beats"]), run["drops"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--scenario", default="basic")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run = build(args.lanes, args.scenario, args.seed)
    write(run, args.out)
    close = [m for m in run["margins"] if m < 30]
    print("vectors: %s, LANES %d, %d cycles, %d beats, %d drops %s, closest claim %s"
          % (args.scenario, args.lanes, run["total"], len(run["beats"]), run["drops"], run["dropped"],
             min(run["margins"]) if run["margins"] else "-"))
    if close:
        print("warning: a claim lies within 30 cycles of a block transition")


if __name__ == "__main__":
    main()
