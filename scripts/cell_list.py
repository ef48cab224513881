#!/usr/bin/env python3
"""Approved standard cells for rake_slice."""

import argparse
import gzip
import itertools
import os
import re
import sys

# A cell is barred when any of these holds:
#   drive    its drive strength is below x1, written as an 'xp' drive in the name (INVxp33, HB1xp67).
#            x1p5 and the other drives above x1 stay.
#   wide_ao  it is a two-level AND-OR or OR-AND compound, inverted or not, that has an input group of
#            three or more (AO31, AO333, AOI33, OA33, OAI331, ...). The groups are read from the truth
#            table of the Liberty function, not from the name, so SOP-expanded OA functions count too.
#   slvt_seq it is sequential (ff, latch, statetable or integrated clock gate) in the SLVT library.
# Physical-only cells (taps, fillers, decaps) have no drive and are allowed as they are.

VT_FLAVORS = ("LVT", "RVT", "SLVT")
LIBRARY_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")


def log(message):
    print(f"cell_list: {message}", flush=True)


def fail(message):
    print(f"cell_list: ERROR: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# Liberty reading

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


BRACES = re.compile(r"[{}]")


def group_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    for brace in BRACES.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.end()
    raise ValueError("unbalanced braces")


def liberty_cells(path):
    """Yield (name, body) for each cell group of a Liberty file."""
    text = open_text(path).read()
    position = 0
    header = re.compile(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
    while True:
        match = header.search(text, position)
        if not match:
            return
        end = group_end(text, match.end())
        yield match.group(1), text[match.end():end - 1]
        position = end


def output_functions(body):
    """Functions of the output pins of one cell."""
    functions = []
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = body[pin.end():group_end(body, pin.end()) - 1]
        if not re.search(r"direction\s*:\s*\"?output", pin_body):
            continue
        function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
        if function:
            functions.append(function.group(1))
    return functions


def is_sequential(body):
    return bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)
                or re.search(r"clock_gating_integrated_cell", body))


# Boolean function analysis

def parse(expression):
    """Parse a Liberty function into nested tuples: ('var', n), ('not', x), ('and'|'or'|'xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise ValueError(expression)
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&", "!", "(") or (peek() and re.match(r"\w", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if peek() is not None:
        raise ValueError(expression)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def variables_of(expression):
    return sorted(set(re.findall(r"\b([A-Za-z_]\w*)\b", expression)))


def minimal_sets(names, is_member):
    """Minimal subsets S of names for which is_member(S) holds."""
    found = []
    for size in range(1, len(names) + 1):
        for subset in itertools.combinations(names, size):
            chosen = set(subset)
            if any(previous <= chosen for previous in found):
                continue
            if is_member(chosen):
                found.append(chosen)
    return found


def groups_if_disjoint(sets, names):
    """The sets as groups when they are disjoint and cover every input, else None."""
    covered = set()
    for group in sets:
        if covered & group:
            return None
        covered |= group
    return sets if covered == set(names) else None


def compound_groups(expression):
    """Input groups of a two-level AND-OR or OR-AND compound, or None for other functions."""
    names = variables_of(expression)
    if not names or len(names) > 10:
        return None

    tree = parse(expression)
    table = {}
    for size in range(len(names) + 1):
        for subset in itertools.combinations(names, size):
            table[frozenset(subset)] = evaluate(tree, {name: name in subset for name in names})

    def truth(ones):
        return table[frozenset(ones)]

    everything = set(names)
    positive = truth(everything) and not truth(set())
    negative = truth(set()) and not truth(everything)
    if not (positive or negative):
        return None

    def function(ones):
        return truth(ones) if positive else not truth(ones)

    # Check monotony on every input before reading groups from minimal sets.
    for size in range(len(names) + 1):
        for subset in itertools.combinations(names, size):
            ones = set(subset)
            if function(ones):
                for name in names:
                    if not function(ones | {name}):
                        return None

    true_sets = minimal_sets(names, function)
    zero_sets = minimal_sets(names, lambda zeros: not function(everything - zeros))

    and_or = groups_if_disjoint(true_sets, names)
    or_and = groups_if_disjoint(zero_sets, names)
    for groups in (and_or, or_and):
        if groups and len(groups) >= 2 and max(len(group) for group in groups) >= 2:
            return groups
    return None


# Classification

def classify(name, body, flavor):
    """Reason for barring a cell, or None when it is allowed."""
    if re.search(r"xp\d+_ASAP7", name):
        return "drive"
    if is_sequential(body):
        return "slvt_seq" if flavor == "SLVT" else None
    for function in output_functions(body):
        groups = compound_groups(function)
        if groups and max(len(group) for group in groups) >= 3:
            return "wide_ao"
    return None


def liberty_files(platform, corner):
    library_folder = os.path.join(platform, "lib", "NLDM")
    if not os.path.isdir(library_folder):
        fail(f"no Liberty folder {library_folder}")
    files = []
    for flavor in VT_FLAVORS:
        for group in LIBRARY_GROUPS:
            pattern = re.compile(rf"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_\d+\.lib(\.gz)?$")
            hits = sorted(f for f in os.listdir(library_folder) if pattern.match(f))
            if not hits:
                fail(f"missing Liberty for {group} {flavor} at {corner} in {library_folder}")
            # The newest release of a group wins.
            files.append((flavor, os.path.join(library_folder, hits[-1])))
    return files


def physical_cells(platform, logic_names):
    """LEF masters of the standard-cell libraries that have no Liberty view."""
    names = set()
    for flavor in ("L", "R", "SL"):
        path = os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef")
        if not os.path.isfile(path):
            fail(f"missing cell LEF {path}")
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match and match.group(1) not in logic_names:
                names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", required=True, help="folder for dont_use.txt, allowed.txt, cells.tsv")
    arguments = parser.parse_args()

    # Read every library
    table = []
    for flavor, path in liberty_files(arguments.platform, arguments.corner):
        log(f"reading {os.path.basename(path)}")
        for name, body in liberty_cells(path):
            table.append((name, flavor, classify(name, body, flavor)))
    if not table:
        fail("no cells read")

    logic_names = {name for name, _, _ in table}
    physical = physical_cells(arguments.platform, logic_names)

    # Write the lists
    os.makedirs(arguments.out, exist_ok=True)
    barred = sorted(name for name, _, reason in table if reason)
    allowed = sorted({name for name, _, reason in table if not reason} | physical)
    with open(os.path.join(arguments.out, "dont_use.txt"), "w") as handle:
        handle.write("\n".join(barred) + "\n")
    with open(os.path.join(arguments.out, "allowed.txt"), "w") as handle:
        handle.write("\n".join(allowed) + "\n")
    with open(os.path.join(arguments.out, "cells.tsv"), "w") as handle:
        handle.write("cell\tflavor\tstatus\n")
        for name, flavor, reason in sorted(table):
            handle.write(f"{name}\t{flavor}\t{reason or 'allowed'}\n")
        for name in sorted(physical):
            handle.write(f"{name}\t-\tphysical\n")

    # Summarize by rule
    for reason in ("drive", "wide_ao", "slvt_seq"):
        count = sum(1 for _, _, r in table if r == reason)
        log(f"barred by {reason}: {count}")
    log(f"allowed: {len(allowed)} ({len(physical)} physical-only), barred: {len(barred)}")
    if not any(r == "wide_ao" for _, _, r in table) or not any(r == "slvt_seq" for _, _, r in table):
        fail("a rule matched no cell, so the Liberty files are not the expected ones")


if __name__ == "__main__":
    main()
