#!/usr/bin/env python3
"""Count the spare modules of a placed block and measure their reach.

Reads the block's DEF and the LEFs of its cells. Prints the number of
modules and cells, their area, and the largest distance from a logic cell
to the nearest module. With --table, also writes the modules by instance
name as a reStructuredText table. With --used, also counts the spare cells
that an ECO wired into logic, listed one a line with '#' comments, and the
modules and cells left, and the table marks the used cells. Exits 1 when a
file cannot be read, when the DEF holds no spare module, when a listed name
is not a spare cell of the DEF, or when a distance exceeds --max-um.
"""

import argparse
import math
import re
import sys

import numpy

SPARE = re.compile(r"^(spare\d+)_(\w+)$")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


def components(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"spare_report: {path} has no units or no COMPONENTS")
    scale = float(units.group(1))
    found = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"spare_report: {path}: cannot read '{statement.strip()[:60]}'")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            continue
        found.append((words[1].replace("\\", ""), words[2], int(place.group(2)) / scale, int(place.group(3)) / scale))
    if not found:
        sys.exit(f"spare_report: {path} has no placed components")
    return found


def used_cells(path, placed):
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) > 1 or not SPARE.match(words[0]):
                sys.exit(f"spare_report: {path}:{number}: '{line.strip()}' is not one spare cell's name")
            if words[0] not in placed:
                sys.exit(f"spare_report: {path}:{number}: no spare cell {words[0]} in the DEF")
            names.append(words[0])
    if not names:
        sys.exit(f"spare_report: {path} names no instance")
    return set(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--max-um", type=float, default=100.0)
    parser.add_argument("--table")
    parser.add_argument("--used", metavar="FILE")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    modules = {}
    logic = []
    placed = components(args.def_file)
    used = used_cells(args.used, {name for name, _, _, _ in placed}) if args.used else set()
    for name, master, x, y in placed:
        if master not in sizes:
            sys.exit(f"spare_report: no LEF size for {master} ({name})")
        width, height = sizes[master]
        match = SPARE.match(name)
        if match:
            modules.setdefault(match.group(1), []).append((match.group(2), master, x, y, width * height))
        elif master.startswith("sg13g2_") and not NOT_LOGIC.match(master):
            logic.append((name, x + width / 2, y + height / 2))
    if not modules:
        sys.exit(f"spare_report: {args.def_file} holds no spare module")

    centres = numpy.array([[sum(cell[2] for cell in cells) / len(cells), sum(cell[3] for cell in cells) / len(cells)]
                           for cells in modules.values()])
    cells = sum(len(cells) for cells in modules.values())
    area = sum(cell[4] for cells in modules.values() for cell in cells)
    points = numpy.array([[x, y] for _, x, y in logic])
    worst, worst_name = 0.0, ""
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        distance = numpy.sqrt(((chunk[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
        index = int(distance.argmax())
        if distance[index] > worst:
            worst, worst_name = float(distance[index]), logic[start + index][0]

    print(f"{args.level}: {len(modules)} spare modules, {cells} cells, {area:.0f} um2")
    print(f"{args.level}: {len(logic)} logic cells, largest distance to a module {worst:.1f} um ({worst_name})")
    if args.used:
        touched = {module for module, parts in modules.items() if any(f"{module}_{part[0]}" in used for part in parts)}
        ties = sum(1 for module, parts in modules.items() for part in parts
                   if part[0].startswith("tie") and f"{module}_{part[0]}" not in used)
        print(f"{args.level}: {len(used)} spare cells used, in {len(touched)} of {len(modules)} modules; "
              f"{cells - len(used)} cells left unused ({ties} ties), {len(modules) - len(touched)} modules untouched")

    if args.table:
        header = ("module", "first cell (x, y)", "cells") + (("used",) if args.used else ())
        rows = []
        for module in sorted(modules, key=lambda name: int(name[5:])):
            parts = modules[module]
            x = min(part[2] for part in parts)
            y = min(part[3] for part in parts)
            roles = " ".join(part[0] for part in parts if not part[0].startswith("tie"))
            row = (module, f"{x:.2f}, {y:.2f}", roles)
            if args.used:
                row += (" ".join(part[0] for part in parts if f"{module}_{part[0]}" in used) or "-",)
            rows.append(row)
        widths = [max(len(row[k]) for row in rows + [header]) for k in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        with open(args.table, "w") as handle:
            source = f"{args.def_file} and {args.used}" if args.used else args.def_file
            handle.write(f".. Generated by scripts/spare_report.py from {source}. Do not edit.\n\n")
            handle.write(rule + "\n")
            handle.write("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
            handle.write(rule + "\n")
            for row in rows:
                handle.write("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
            handle.write(rule + "\n")

    if worst > args.max_um or math.isnan(worst):
        print(f"{args.level}: FAIL, a logic cell is {worst:.1f} um from the nearest module, over {args.max_um} um")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
