#!/usr/bin/env python3
"""List the mask layers on which two GDS files of one design differ.

Every cell held by either file is compared on its own shapes, layer by
layer, by an exact XOR, and by its instances of other cells (cell name,
place and orientation), so a difference is found in the cell that holds it
without flattening the die. Layer names come from the kit's layer
properties. Prints one line for each layer with the cells that differ on
it, and with --table writes them as a reStructuredText table. With --same
CELL, exits 1 if that cell differs at all; exits 1 too if a file cannot be
read or a top cell differs in name.

Run with the Python that has the klayout module.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    with open(path) as handle:
        text = handle.read()
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)</source>", text):
        names.setdefault(source, name)
    return names


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"gds_xor: cannot read {path}: {error}")
    return layout


def instances(layout, cell):
    found = []
    for inst in cell.each_inst():
        child = layout.cell(inst.cell_index).name
        found.append((child, str(inst.trans), inst.na, inst.nb, str(inst.da), str(inst.db)))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", required=True, help="the kit's .lyp file")
    parser.add_argument("--same", action="append", default=[], help="a cell that must not differ")
    parser.add_argument("--table")
    args = parser.parse_args()

    names = layer_names(args.layers)
    before = load(args.before)
    after = load(args.after)
    if before.top_cell().name != after.top_cell().name:
        sys.exit(f"gds_xor: top cells {before.top_cell().name} and {after.top_cell().name}")
    if before.dbu != after.dbu:
        sys.exit(f"gds_xor: database units {before.dbu} and {after.dbu}")

    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    cells = sorted({cell.name for cell in before.each_cell()} | {cell.name for cell in after.each_cell()})

    differences = {}
    changed_cells = set()
    for name in cells:
        old = before.cell(name)
        new = after.cell(name)
        if old is None or new is None:
            differences.setdefault("cells", set()).add(name)
            changed_cells.add(name)
            continue
        # an instance placed or removed (a via, since no cell moves in a
        # metal-only change) changes every layer that its cell holds
        old_instances = instances(before, old)
        new_instances = instances(after, new)
        if old_instances != new_instances:
            changed_cells.add(name)
            moved = set(old_instances) ^ set(new_instances)
            for child in sorted({item[0] for item in moved}):
                for layout in (before, after):
                    cell = layout.cell(child)
                    if cell is None:
                        continue
                    for index in layout.layer_indexes():
                        if not db.Region(cell.begin_shapes_rec(index)).is_empty():
                            info = layout.get_info(index)
                            differences.setdefault(f"{info.layer}/{info.datatype}", set()).add(f"{name} ({child})")
        for layer, datatype in sorted(keys):
            old_index = before.find_layer(layer, datatype)
            new_index = after.find_layer(layer, datatype)
            old_region = db.Region(old.shapes(old_index)) if old_index is not None else db.Region()
            new_region = db.Region(new.shapes(new_index)) if new_index is not None else db.Region()
            if old_region.is_empty() and new_region.is_empty():
                continue
            xor = old_region ^ new_region
            if not xor.is_empty():
                key = f"{layer}/{datatype}"
                differences.setdefault(key, set()).add(name)
                changed_cells.add(name)

    rows = []
    for key in sorted(differences, key=lambda k: tuple(int(part) for part in k.split("/")) if "/" in k else (9999, 0)):
        label = names.get(key, key)
        rows.append((label, key, ", ".join(sorted(differences[key]))))
        print(f"gds_xor: {label} ({key}) differs in {', '.join(sorted(differences[key]))}")
    unchanged = sorted(names.get(f"{l}/{d}", f"{l}/{d}") for l, d in keys if f"{l}/{d}" not in differences)
    print(f"gds_xor: {len(rows)} layers differ, {len(unchanged)} layers the same, "
          f"{len(cells) - len(changed_cells)} of {len(cells)} cells the same")

    if args.table:
        width = [max(len(row[i]) for row in rows + [("layer", "GDS", "cells that differ")]) for i in range(3)]
        rule = "  ".join("=" * w for w in width)
        with open(args.table, "w") as handle:
            handle.write(rule + "\n")
            handle.write("  ".join(h.ljust(w) for h, w in zip(("layer", "GDS", "cells that differ"), width)).rstrip() + "\n")
            handle.write(rule + "\n")
            for row in rows:
                handle.write("  ".join(c.ljust(w) for c, w in zip(row, width)).rstrip() + "\n")
            handle.write(rule + "\n")

    failed = [cell for cell in args.same if cell in changed_cells]
    missing = [cell for cell in args.same if cell not in cells]
    if missing:
        sys.exit(f"gds_xor: no cell {', '.join(missing)}")
    if failed:
        sys.exit(f"gds_xor: {', '.join(failed)} differs")


if __name__ == "__main__":
    main()
