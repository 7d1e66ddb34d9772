#!/usr/bin/env python3
"""Free sites for the cells of a functional ECO on a routed DEF.

Each cell goes to the filler span nearest its target whose footprint no
Metal2 wire or supply via of the routed layout crosses, so that the router
can reach its pins without moving a neighbour's wires. Targets are lines of
'NAME MASTER X Y' in microns; the answer is 'NAME X Y ORIENT' in microns.
Exits 1 when a cell finds no span within the search distance."""

import argparse
import re
import sys


def lef_sizes(path):
    sizes = {}
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
            macro = None
    return sizes


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
SUPPLY_VIA = re.compile(r"via\d_\d_(\d+)_(\d+)_")


def read_def(path, fill_width):
    rows = []
    fills = []
    shapes = []
    units = 1000
    section = None
    layer = None
    last = None
    wire_half = 100
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "ROW":
            rows.append((int(words[4]), words[5], int(words[3]), int(words[7]), int(words[11])))
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and words[2] in fill_width:
            at = words.index("(")
            fills.append((int(words[at + 2]), int(words[at + 1]), round(fill_width[words[2]] * units)))
        elif section in ("NETS", "SPECIALNETS"):
            if words[0] == "-":
                continue
            if words[0] in ("+", "NEW") and len(words) > 2 and words[1] in ("ROUTED", "FIXED", "COVER"):
                layer = words[2]
                last = None
            elif words[0] == "NEW":
                layer = words[1]
                last = None
            text = line
            for match in POINT.finditer(text):
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                if layer == "Metal2" and last is not None and "RECT" not in text:
                    x0, x1 = sorted((last[0], x))
                    y0, y1 = sorted((last[1], y))
                    shapes.append((x0 - wire_half, y0 - wire_half, x1 + wire_half, y1 + wire_half))
                last = (x, y)
            tail = words[-1].rstrip(";")
            if last is not None and layer in ("Metal1", "Metal2") and tail.startswith(("Via1", "Via2")):
                shapes.append((last[0] - wire_half, last[1] - wire_half, last[0] + wire_half, last[1] + wire_half))
            supply = SUPPLY_VIA.match(tail)
            if last is not None and supply and layer in ("Metal1", "Metal2"):
                half_x, half_y = int(supply.group(1)) // 2, int(supply.group(2)) // 2
                shapes.append((last[0] - half_x, last[1] - half_y, last[0] + half_x, last[1] + half_y))
            if "RECT" in text and layer == "Metal2" and last is not None:
                box = [int(value) for value in re.search(r"RECT\s*\(([^)]*)\)", text).group(1).split()]
                shapes.append((last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]))
    return units, rows, fills, shapes


def spans_by_row(fills):
    rows = {}
    for y, x, width in sorted(fills):
        spans = rows.setdefault(y, [])
        if spans and spans[-1][1] == x:
            spans[-1][1] = x + width
        else:
            spans.append([x, x + width])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, default=40.0, help="search distance in microns")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    fill_width = {name: size[0] for name, size in sizes.items() if name.startswith("sg13g2_fill_")}
    units, rows, fills, shapes = read_def(args.def_file, fill_width)
    if not rows or not fills:
        print("eco_sites: FAIL no rows or no filler cells in the DEF")
        return 1
    orient = {y: row_orient for y, row_orient, _, _, _ in rows}
    step = rows[0][4]
    height = round(sizes["sg13g2_fill_1"][1] * units)
    free = spans_by_row(fills)

    placed = []
    for line in open(args.targets):
        words = line.split()
        if not words:
            continue
        name, master, target_x, target_y = words[0], words[1], float(words[2]) * units, float(words[3]) * units
        width = round(sizes[master][0] * units)
        reach = args.reach * units
        best = None
        for y, spans in free.items():
            if abs(y + height / 2 - target_y) > reach:
                continue
            for span in spans:
                start = span[0]
                while start + width <= span[1]:
                    cost = abs(start + width / 2 - target_x) + abs(y + height / 2 - target_y)
                    if cost <= reach and (best is None or cost < best[0]):
                        box = (start, y, start + width, y + height)
                        if not any(s[0] < box[2] and s[2] > box[0] and s[1] < box[3] and s[3] > box[1] for s in shapes):
                            best = (cost, start, y, span)
                    start += step
        if best is None:
            print(f"eco_sites: FAIL no free span for {name} within {args.reach} um of its target")
            return 1
        cost, x, y, span = best
        spans = free[y]
        index = spans.index(span)
        spans[index:index + 1] = [part for part in ([span[0], x], [x + width, span[1]]) if part[1] > part[0]]
        placed.append((name, x / units, y / units, orient[y], cost / units))

    with open(args.out, "w") as handle:
        for name, x, y, row_orient, cost in placed:
            handle.write(f"{name} {x:.3f} {y:.3f} {row_orient}\n")
            print(f"eco_sites: {name} at {x:.3f} {y:.3f} {row_orient}, {cost:.2f} um from its target")
    return 0


if __name__ == "__main__":
    sys.exit(main())
