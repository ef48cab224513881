#!/usr/bin/env python3
"""Faults for the library check."""

import argparse
import os
import re
import shutil
import sys

TEXT_VIEWS = (".v", ".lef", ".def", ".spef", ".lib", ".sdc", ".tcl", ".txt")


def log(message):
    print(f"library_fault: {message}", flush=True)


def name_pattern(name):
    return re.compile(rb"(?<![A-Za-z0-9_$])" + re.escape(name.encode()) + rb"(?![A-Za-z0-9_$])")


def link_views(source, out, skip=()):
    """Lay symbolic links to every view of source in out, but for those in skip."""
    if os.path.realpath(out) == os.path.realpath(source):
        sys.exit(f"library_fault: the copy {out} would replace the views themselves")
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(out)
    for entry in sorted(os.listdir(source)):
        path = os.path.join(source, entry)
        if os.path.isfile(path) and entry not in skip:
            os.symlink(os.path.abspath(path), os.path.join(out, entry))


def read(path):
    with open(path, "rb") as handle:
        return handle.read()


def write(path, data):
    # Never write through a link into the views that the copy was made from
    if os.path.lexists(path):
        os.remove(path)
    with open(path, "wb") as handle:
        handle.write(data)


def rename_gds(source, target, old, new):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    index = layout.cell_by_name(old) if layout.has_cell(old) else None
    if index is None:
        sys.exit(f"library_fault: {source} has no structure {old}")
    layout.cell(index).name = new
    layout.write(target)


def rename(args):
    """Give the cell another name in every view, and optionally the files too."""
    pattern = name_pattern(args.old)
    for entry in sorted(os.listdir(args.source)):
        path = os.path.join(args.source, entry)
        if not os.path.isfile(path):
            continue
        target_name = entry
        if args.files and re.match(re.escape(args.old) + r"[._]", entry) and not entry.startswith(args.new + "_"):
            target_name = args.new + entry[len(args.old):]
        target = os.path.join(args.out, target_name)
        if entry.endswith(".gds"):
            rename_gds(path, target, args.old, args.new)
        elif entry.endswith(TEXT_VIEWS):
            data, count = pattern.subn(args.new.encode(), read(path))
            write(target, data)
            log(f"{target_name}: {count} names")
            continue
        else:
            shutil.copyfile(path, target)
        log(f"{target_name}")


def find_group(data, start, path):
    """Return the end of the brace group that opens at or after start."""
    depth = 0
    position = data.index(b"{", start)
    while position < len(data):
        character = data[position:position + 1]
        if character == b"{":
            depth += 1
        elif character == b"}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    sys.exit(f"library_fault: {path} has an open group")


def lef_macro(data, name, path):
    match = re.search(rb"^MACRO " + re.escape(name.encode()) + rb"\s*\n.*?^END " + re.escape(name.encode()) + rb"\s*\n",
                      data, re.S | re.M)
    if not match:
        sys.exit(f"library_fault: {path} has no macro {name}")
    return match


def plant(args):
    """Plant one fault into a copy of one block's views."""
    view = args.view
    if os.path.basename(view) != view:
        sys.exit(f"library_fault: --view takes a file name, not the path {view}")
    source = os.path.join(args.source, view)
    if not os.path.isfile(source):
        sys.exit(f"library_fault: {source} is missing")
    link_views(args.source, args.out, skip={view})
    target = os.path.join(args.out, view)

    # Add the other block's macro to the LEF
    if args.kind == "lef":
        other = read(args.other)
        macro = lef_macro(other, args.old, args.other).group(0)
        data = read(source)
        data = data.replace(b"\nEND LIBRARY", b"\n" + macro + b"\nEND LIBRARY", 1)
        write(target, data)

    # Rename the abstract's macro, so that the link finds no master
    elif args.kind == "link":
        data = read(source)
        match = lef_macro(data, args.new, source)
        macro = name_pattern(args.new).sub(f"{args.new}_abstract".encode(), match.group(0))
        write(target, data[:match.start()] + macro + data[match.end():])

    # Copy the cell under the other block's name
    elif args.kind == "liberty":
        data = read(source)
        match = re.search(rb'^\s*cell\s*\(\s*"?' + re.escape(args.new.encode()) + rb'"?\s*\)', data, re.M)
        if not match:
            sys.exit(f"library_fault: {source} has no cell {args.new}")
        end = find_group(data, match.start(), source)
        copy = name_pattern(args.new).sub(args.old.encode(), data[match.start():end], count=1)
        write(target, data[:end] + b"\n" + copy + data[end:])

    # Rename one pin of the timing view
    elif args.kind == "pin":
        data = read(source)
        pattern = rb'(^\s*pin\s*\(\s*"?)' + re.escape(args.pin.encode()) + rb'("?\s*\))'
        data, count = re.subn(pattern, rb"\g<1>" + args.pin.encode() + rb"_renamed\g<2>", data, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"library_fault: {source} has no pin {args.pin}")
        write(target, data)

    # Add an empty module under the other block's name
    elif args.kind == "netlist":
        data = read(source)
        write(target, data + f"\nmodule {args.old} ();\nendmodule\n".encode())

    # Name the other block in the parasitics
    elif args.kind == "spef":
        data = read(source)
        data, count = re.subn(rb'^\*DESIGN "[^"]*"', f'*DESIGN "{args.old}"'.encode(), data, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"library_fault: {source} has no *DESIGN line")
        write(target, data)

    # Widen one shape of a via that both files define by 1 nm
    elif args.kind == "gds":
        import klayout.db as db

        layout = db.Layout()
        layout.read(source)
        if not layout.has_cell(args.via):
            sys.exit(f"library_fault: {source} has no structure {args.via}")
        cell = layout.cell(layout.cell_by_name(args.via))
        for layer in layout.layer_indexes():
            shapes = list(cell.shapes(layer).each())
            if shapes:
                box = shapes[0].bbox()
                shapes[0].box = db.Box(box.left, box.bottom, box.right + 4, box.top)
                log(f"{args.via} layer {layout.get_info(layer)}: {box} made {shapes[0].bbox()}")
                break
        layout.write(target)

    log(f"{args.kind} planted in {target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("rename", "plant"))
    parser.add_argument("--source", required=True, help="folder of the views that take the fault")
    parser.add_argument("--out", required=True)
    parser.add_argument("--old", required=True, help="the other block's cell, or the name to replace")
    parser.add_argument("--new", required=True, help="the cell of the views' block, or the name to give")
    parser.add_argument("--files", action="store_true", help="rename the files as well")
    parser.add_argument("--kind", choices=("lef", "link", "pin", "liberty", "netlist", "spef", "gds"))
    parser.add_argument("--view", help="file of the views that takes the fault")
    parser.add_argument("--other", help="the other block's LEF")
    parser.add_argument("--via", help="via structure to change")
    parser.add_argument("--pin", help="Liberty pin to rename")
    args = parser.parse_args()

    if args.action == "rename":
        link_views(args.source, args.out, skip=set(os.listdir(args.source)))
        rename(args)
    else:
        if not args.kind or not args.view:
            sys.exit("library_fault: plant needs --kind and --view")
        plant(args)


if __name__ == "__main__":
    main()
