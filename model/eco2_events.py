#!/usr/bin/env python3
# Symmetric symbol event check

import argparse
import os
import sys

PLACES = ("even_i", "even_q", "odd_i", "odd_q")
PLACE_BITS = {"even_i": 0, "even_q": 16, "odd_i": 32, "odd_q": 48}
PASS_COUNTS = ("one pass", "two passes", "three passes", "four passes")


def required(passes):
    """Events that every case folder must reach, for a user's number of passes (8 / LANES)."""
    counts = sorted({PASS_COUNTS[0], PASS_COUNTS[passes - 1]}, key=PASS_COUNTS.index)
    events = [f"-32768 {kind}, {count}, {place}"
              for place in PLACES for count in counts for kind in ("exact", "saturated")]

    # with one pass a user no later pass can add to a kept -32768
    kept = [kept_event(passes)] if passes > 1 else []
    return events + ["+32767 saturated"] + kept + ["header 0x8000 in bits 47:32"]


def kept_event(passes):
    return "-32768 kept, pass 2 adds" if passes == 2 else "-32768 kept, a later pass adds"


def read_lanes(path):
    """LANES from word 10 of a run's config.hex."""
    with open(path) as handle:
        words = [line.split("//")[0].strip() for line in handle]
    words = [int(word, 16) for word in words if word]
    return words[10]


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def read_sym(path):
    """Beats of expect_sym.hex as (flags, data, header)."""
    beats = []
    header = True
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            value = int(text, 16)
            flags, data = value >> 64, value & ((1 << 64) - 1)
            beats.append((flags, data, header))
            header = bool(flags & 1)
    return beats


def read_record(path):
    rows = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    names = lines[0].split("\t")
    for line in lines[1:]:
        if line:
            rows.append(dict(zip(names, line.split("\t"))))
    return rows


def classify(sums):
    """Event of a symbol value from the raw sum of each of a user's passes, or None."""
    stored = 0
    history = []
    for addend in sums:
        raw = stored + addend
        stored = min(max(raw, -32768), 32767)
        history.append((raw, stored))
    last = max([index for index, addend in enumerate(sums) if addend] or [0])
    raw, final = history[last]
    passes = PASS_COUNTS[last]
    if final == -32768:
        return f"-32768 {'exact' if raw == -32768 else 'saturated'}, {passes}", final
    if final == 32767 and raw > 32767:
        return "+32767 saturated", final
    if any(value == -32768 for _, value in history[:-1]):
        return kept_event(len(sums)), final
    return None, final


def check_run(folder, run, table, errors, passes):
    record_path = os.path.join(folder, run, "eco2.tsv")
    sym_path = os.path.join(folder, run, "expect_sym.hex")
    for path in (record_path, sym_path):
        if not os.path.isfile(path):
            errors.append(f"{run}: {os.path.basename(path)} missing")
            return
    beats = read_sym(sym_path)

    # the rule: no symbol leaves as -32768
    for index, (flags, data, header) in enumerate(beats):
        if header:
            continue
        for place, low in PLACE_BITS.items():
            if (data >> low) & 0xFFFF == 0x8000:
                errors.append(f"{run}: beat {index} {place} leaves as -32768")

    # every recorded value against the expected beats
    for row in read_record(record_path):
        index = int(row["beat"])
        if index >= len(beats):
            errors.append(f"{run}: beat {index} is past the end of expect_sym.hex")
            continue
        flags, data, header = beats[index]
        optional = row["optional"] == "1" or bool(flags & 2)
        if row["place"] == "header":
            if not header or (data >> 32) & 0xFFFF != 0x8000:
                errors.append(f"{run}: beat {index} is not a header with 0x8000 in bits 47:32")
                continue
            event, place, value = "header 0x8000 in bits 47:32", "header", "0x8000"
        else:
            place = row["place"]
            sums = [int(value) for value in row["passes"].split(",")]
            if len(sums) != passes:
                errors.append(f"{run}: beat {index} {place} has {len(sums)} pass sums, expected {passes}")
                continue
            event, final = classify(sums)
            leaves = -32767 if final == -32768 else final
            value = signed16((data >> PLACE_BITS[place]) & 0xFFFF)
            if header or value != leaves:
                errors.append(f"{run}: beat {index} {place} is {value}, the record gives {leaves}")
                continue
            if event is None:
                continue
        table.append((run, index, place, event + (" (optional)" if optional else ""), value, row["passes"]))


def main():
    parser = argparse.ArgumentParser(description="Check that a case folder reaches every event of the symmetric "
                                                 "symbol rule")
    parser.add_argument("folders", nargs="+", help="case folders written by model/gen_cases.py, at LANES = 4, "
                                                   "2 (--lanes 2) or 8 (--lanes 8)")
    args = parser.parse_args()

    failed = False
    for folder in args.folders:
        print(f"eco2 events: {folder}")
        if not os.path.isdir(folder):
            print(f"  FAIL: {folder} does not exist")
            failed = True
            continue
        runs = sorted(name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name, "config.hex")))
        table = []
        errors = []
        lanes = sorted(set(read_lanes(os.path.join(folder, run, "config.hex")) for run in runs))
        if len(lanes) > 1:
            errors.append(f"the runs are written for LANES = {' and '.join(str(count) for count in lanes)}")
        passes = 8 // lanes[0] if lanes and lanes[0] in (2, 4, 8) else 2
        if lanes and lanes[0] not in (2, 4, 8):
            errors.append(f"LANES = {lanes[0]}, the check knows 4, 2 and 8")
        if lanes and lanes[0] != 4:
            print(f"  LANES = {lanes[0]}, {passes} {'pass' if passes == 1 else 'passes'} a user")
        for run in runs:
            check_run(folder, run, table, errors, passes)

        print(f"  {'run':<16} {'beat':>5}  {'place':<7} {'value':>7}  {'passes':<14} event")
        for run, index, place, event, value, sums in table:
            print(f"  {run:<16} {index:>5}  {place:<7} {value:>7}  {sums:<14} {event}")
        reached = set()
        for _, _, place, event, _, _ in table:
            reached |= {event, f"{event}, {place}"}
        events = required(passes)
        missing = [event for event in events if event not in reached]
        for event in missing:
            print(f"  missing: {event}")
        for error in errors:
            print(f"  error: {error}")
        if missing or errors or not runs:
            print(f"  FAIL: {len(missing)} of {len(events)} events missing, {len(errors)} errors, {len(runs)} runs")
            failed = True
        else:
            print(f"  PASS: {len(events)} events reached in {len(runs)} runs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
