#!/usr/bin/env python3
"""List the revision tie pairs of the top level and the value they set.

Reads the top's final DEF. Each of the twelve revision bits has a tie-high
cell u_revision.bitN_hi and a tie-low cell u_revision.bitN_lo, and exactly
one of the two drives a net with loads. Bits 0 to 7 are the ID register's
low byte and bits 8 to 11 IDCODE's version field (bits 31 to 28).

Prints the ID low byte and the IDCODE version that the wiring gives, and
with --table writes the pairs by instance name as a reStructuredText table.
Exits 1 when the DEF cannot be read, when a cell of a pair is missing or
unplaced, when both or neither cell of a pair drive a load, when the two
cells of a pair stand more than --max-um apart, or when the values differ
from --id-low and --version.
"""

import argparse
import re
import sys

BITS = 12
CELL = re.compile(r"^u_revision\.bit(\d+)_(hi|lo)$")


def sections(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"revision_report: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    comps = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    if not units or not comps or not nets:
        sys.exit(f"revision_report: {path} has no units, COMPONENTS or NETS")
    return float(units.group(1)), comps.group(1), nets.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--id-low", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--version", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--max-um", type=float, default=10.0)
    parser.add_argument("--table")
    args = parser.parse_args()

    scale, comps, nets = sections(args.def_file)
    cells = {}
    for statement in comps.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        match = CELL.match(name)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not place:
            sys.exit(f"revision_report: {name} is not placed")
        cells[(int(match.group(1)), match.group(2))] = (name, words[2], int(place.group(2)) / scale,
                                                         int(place.group(3)) / scale)

    # loads on the net that each revision cell drives
    loads = {}
    for statement in nets.split(";"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        names = [inst.replace("\\", "") for inst, _ in pins]
        for inst in names:
            if CELL.match(inst):
                loads[inst] = len([other for other in names if other != inst])

    errors = []
    rows = []
    value = 0
    for bit in range(BITS):
        pair = {}
        for side in ("hi", "lo"):
            if (bit, side) not in cells:
                errors.append(f"bit {bit}: no cell u_revision.bit{bit}_{side}")
            else:
                pair[side] = cells[(bit, side)]
        if len(pair) < 2:
            continue
        driving = [side for side in ("hi", "lo") if loads.get(pair[side][0], 0) > 0]
        if len(driving) != 1:
            errors.append(f"bit {bit}: {len(driving)} cells of the pair drive a load")
            continue
        distance = abs(pair["hi"][2] - pair["lo"][2]) + abs(pair["hi"][3] - pair["lo"][3])
        if distance > args.max_um:
            errors.append(f"bit {bit}: the pair stands {distance:.2f} um apart")
        if driving[0] == "hi":
            value |= 1 << bit
        field = f"ID[{bit}]" if bit < 8 else f"IDCODE[{bit + 20}]"
        rows.append((field, "1" if driving[0] == "hi" else "0", pair["hi"][0], pair["lo"][0],
                     f"{pair['hi'][2]:.2f}, {pair['hi'][3]:.2f}", f"{pair['lo'][2]:.2f}, {pair['lo'][3]:.2f}"))

    id_low = value & 0xFF
    version = value >> 8
    if not errors:
        print(f"revision: ID low byte 0x{id_low:02X}, IDCODE version 0x{version:X}, {BITS} pairs")
        if id_low != args.id_low:
            errors.append(f"ID low byte 0x{id_low:02X}, expected 0x{args.id_low:02X}")
        if version != args.version:
            errors.append(f"IDCODE version 0x{version:X}, expected 0x{args.version:X}")
    for error in errors:
        print(f"revision_report: {error}")
    if errors:
        sys.exit(1)

    if args.table:
        head = ("bit", "value", "tie-high cell", "tie-low cell", "tie-high at (um)", "tie-low at (um)")
        widths = [max(len(row[i]) for row in rows + [head]) for i in range(len(head))]
        rule = "  ".join("=" * width for width in widths)
        line = lambda row: "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()
        with open(args.table, "w") as handle:
            handle.write(f".. Generated by scripts/revision_report.py from {args.def_file}. Do not edit.\n\n")
            handle.write("\n".join([rule, line(head), rule] + [line(row) for row in rows] + [rule]) + "\n")


if __name__ == "__main__":
    main()
