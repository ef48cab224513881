#!/usr/bin/env python3
"""The blocks' GDS files read together."""

import argparse
import os
import re
import sys

import klayout.db as db

failures = []


def log(message):
    print(f"library_check: {message}", flush=True)


def fail(message):
    failures.append(message)
    log(f"FAIL {message}")


def lef_macros(paths):
    names = set()
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path}: no such file")
            continue
        with open(path) as handle:
            names.update(re.findall(r"^MACRO\s+(\S+)\s*$", handle.read(), re.M))
    return names


def load(path, options=None):
    layout = db.Layout()
    if options is None:
        layout.read(path)
    else:
        layout.read(path, options)
    return layout


def content(layout, cell, rename=lambda name: name):
    """Shapes by layer and instances of one structure, in a form to compare exactly."""
    shapes = {}
    for index in layout.layer_indexes():
        items = []
        for shape in cell.shapes(index).each():
            if shape.is_text():
                items.append(("text", str(shape.text)))
            elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                items.append(("polygon", str(shape.polygon)))
            else:
                items.append(("other", str(shape)))
        if items:
            info = layout.get_info(index)
            shapes[f"{info.layer}/{info.datatype}"] = sorted(items)
    instances = sorted(
        (rename(layout.cell(inst.cell_index).name), str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))
        for inst in cell.each_inst())
    return shapes, instances


def difference(first, second, dbu, labels):
    """The first difference between two structures, in words."""
    shapes_a, instances_a = first
    shapes_b, instances_b = second
    for layer in sorted(set(shapes_a) | set(shapes_b)):
        a = shapes_a.get(layer, [])
        b = shapes_b.get(layer, [])
        if a != b:
            only_a = [item for item in a if item not in b][:2]
            only_b = [item for item in b if item not in a][:2]
            return (f"layer {layer} holds {scaled(only_a, dbu)} in the {labels[0]} GDS and {scaled(only_b, dbu)} "
                    f"in the {labels[1]} GDS ({plural(len(a), 'shape')} against {len(b)})")
    if instances_a != instances_b:
        return (f"{plural(len(instances_a), 'instance')} in the {labels[0]} GDS against {len(instances_b)} "
                f"in the {labels[1]} GDS, or placed otherwise")
    return None


def plural(count, word):
    return f"{count:,} {word}" + ("" if count == 1 else "s")


def scaled(items, dbu):
    text = []
    for kind, item in items:
        if kind == "polygon":
            polygon = db.Polygon.from_s(item)
            text.append(str(polygon.to_dtype(dbu)) + " um")
        else:
            text.append(item)
    return "[" + ", ".join(text) + "]" if text else "nothing"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", nargs=3, action="append", required=True, metavar=("BLOCK", "CELL", "PATH"))
    parser.add_argument("--memory-lef", nargs="+", required=True, help="the memories' LEFs")
    parser.add_argument("--merge-top", default="library_top")
    args = parser.parse_args()
    if len(args.gds) < 2:
        sys.exit("library_check: two GDS files or more are needed")

    memories = lef_macros(args.memory_lef)
    log(f"memory LEFs: {len(args.memory_lef)} files, {len(memories)} macros ({', '.join(sorted(memories))})")

    # Read each file alone
    layouts = {}
    defined = {}
    referenced = {}
    for block, cell_name, path in args.gds:
        if not os.path.isfile(path):
            fail(f"{path}: no such file")
            continue
        layout = load(path)
        layouts[block] = layout
        defined[block] = {cell.name for cell in layout.each_cell() if not (cell.is_ghost_cell() or cell.is_empty())}
        referenced[block] = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or cell.is_empty()}
        tops = sorted(layout.cell(index).name for index in layout.each_top_cell())
        log(f"{block} GDS {os.path.basename(path)}: {len(defined[block]) + len(referenced[block])} structures, "
            f"{len(defined[block])} defined, {len(referenced[block])} referenced only, top {', '.join(tops)}")
        if tops != [cell_name]:
            fail(f"{block} GDS {os.path.basename(path)} has the top structures {', '.join(tops)}, not {cell_name} alone")

        # Check the structures referenced and not defined
        for name in sorted(referenced[block]):
            if name not in memories:
                fail(f"{block} GDS references {name} without defining it, and no memory LEF names it")
        log(f"{block} GDS references {len(referenced[block])} memories that the LEFs name"
            if referenced[block] <= memories else f"{block} GDS references structures that no LEF names")

    if len(layouts) != len(args.gds):
        log("GDS FAIL, a file is missing")
        log("GDS done")
        return 1
    blocks = [block for block, _, _ in args.gds]
    cells = {block: cell_name for block, cell_name, _ in args.gds}
    paths = {block: path for block, _, path in args.gds}
    pairs = [(first, second) for index, first in enumerate(blocks) for second in blocks[index + 1:]]

    # Compare the tops and look for each block's cell in the other files
    for first, second in pairs:
        if cells[first] == cells[second]:
            fail(f"the top structures of the {first} and the {second} GDS share the name {cells[first]}")
    for block in blocks:
        for other in blocks:
            if other != block and cells[other] != cells[block] and layouts[other].has_cell(cells[block]):
                fail(f"the {other} GDS holds a structure {cells[block]}, the {block} block's cell")

    # Look for structures defined in one file and only referenced in another
    for block in blocks:
        for other in blocks:
            if other != block:
                for name in sorted(defined[block] & referenced[other]):
                    fail(f"{name} is defined in the {block} GDS and only referenced in the {other} GDS")

    # Merge with every shared name renamed
    # A plain read adds a later file's structure to a same-named one, so a conflict would go
    # unseen. The merge renames every structure that an earlier file already defines, and each
    # renamed copy must then equal the structure of the file that defined the name first.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
    merged = load(paths[blocks[0]], options)
    owner = {cell.name: blocks[0] for cell in merged.each_cell()}
    renamed = {}
    for block in blocks[1:]:
        if abs(layouts[block].dbu - layouts[blocks[0]].dbu) > 1e-12:
            fail(f"the {blocks[0]} and the {block} GDS have database units of {layouts[blocks[0]].dbu} and "
                 f"{layouts[block].dbu} um")
        before = {cell.name for cell in merged.each_cell()}
        merged.read(paths[block], options)
        own_names = {cell.name for cell in layouts[block].each_cell()}
        for cell in merged.each_cell():
            if cell.name in before:
                continue
            if cell.name in own_names:
                owner[cell.name] = block
                continue
            original = re.sub(r"\$\d+$", "", cell.name)
            if original not in before:
                fail(f"the merge made a structure {cell.name} that no file names")
                continue
            renamed[cell.name] = (original, block)

    def original_name(name):
        return renamed[name][0] if name in renamed else name

    definers = {}
    for block in blocks:
        for name in defined[block]:
            definers.setdefault(name, []).append(block)
    shared = sorted(name for name, holders in definers.items() if len(holders) > 1)
    vias = [name for name in shared if name.startswith("VIA")]
    for first, second in pairs:
        both = defined[first] & defined[second]
        log(f"GDS structures that the {first} and the {second} files both define: {len(both)} "
            f"({sum(1 for name in both if name.startswith('VIA'))} vias)")

    differing = set()
    conflicts = 0
    for copy, (original, block) in sorted(renamed.items(), key=lambda item: (item[1][0], item[0])):
        if original in cells.values():
            fail(f"the merge renamed the top structure {original} to {copy}, because two files define it")
            continue
        first_content = content(merged, merged.cell(original), original_name)
        second_content = content(merged, merged.cell(copy), original_name)
        change = difference(first_content, second_content, merged.dbu, (owner[original], block))
        if change:
            differing.add(original)
            conflicts += 1
            fail(f"{original} differs between the {owner[original]} and the {block} GDS: {change}")
    expected = sorted(name for name in shared for _ in definers[name][1:])
    if sorted(original for original, _ in renamed.values()) != expected:
        fail(f"the merge renamed {len(renamed)} structures, and the files define {len(expected)} names again")
    log(f"GDS structures defined in more than one file: {len(shared)} ({len(shared) - len(vias)} cells, "
        f"{len(vias)} vias), {len(shared) - len(differing)} of them identical in every file")
    log(f"GDS merge with renaming: {plural(len(renamed), 'structure')} renamed and compared with the first "
        f"file's, {conflicts} of them in conflict")

    # Build the library under one top
    # With no conflict, the library takes every shared structure once, and must then hold
    # exactly the names of all the files.
    if conflicts:
        log(f"GDS library under {args.merge_top} not built: {plural(conflicts, 'conflict')}")
    else:
        options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        library = load(paths[blocks[0]], options)
        for block in blocks[1:]:
            library.read(paths[block], options)
        top = library.create_cell(args.merge_top)
        for block in blocks:
            top.insert(db.CellInstArray(library.cell_by_name(cells[block]), db.Trans()))
        names = {cell.name for cell in library.each_cell()}
        expected_names = set(owner) | {args.merge_top}
        if names != expected_names:
            extra = sorted(names - expected_names)[:5]
            missing = sorted(expected_names - names)[:5]
            fail(f"the library under {args.merge_top} holds {', '.join(extra) or 'nothing'} beyond the files' "
                 f"structures and lacks {', '.join(missing) or 'nothing'}")
        tops = sorted(library.cell(index).name for index in library.each_top_cell())
        if tops != [args.merge_top]:
            fail(f"the library has the top structures {', '.join(tops)}, not {args.merge_top} alone")
        for block in blocks:
            alone = layouts[block]
            if library.cell(library.cell_by_name(cells[block])).bbox() != alone.cell(alone.cell_by_name(cells[block])).bbox():
                fail(f"{cells[block]} in the library has another extent than in {os.path.basename(paths[block])}")
        log(f"GDS library under {args.merge_top}: {len(names)} structures, each name of the files once, "
            f"none renamed, {', '.join(cells[block] for block in blocks)} beneath it")

    log(f"GDS {'FAIL, ' + plural(len(failures), 'failure') if failures else 'pass'}")
    log("GDS done")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
