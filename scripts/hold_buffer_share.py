#!/usr/bin/env python3
"""Share of cell area taken by hold-repair buffers in a routed DEF.

Hold repair names its cells hold*; fill, tap, decap, antenna cells and
macros are left out of the total, as in sign-off's cell area.
"""
import re
import sys


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    name = fields[1]
                elif name and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[name] = float(fields[1]) * float(fields[3])
    return sizes


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: hold_buffer_share.py LIMIT_PCT DEF LEF...")
    limit = float(sys.argv[1])
    sizes = cell_sizes(sys.argv[3:])
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    total = 0.0
    hold = 0.0
    count = 0
    inside = False
    with open(sys.argv[2]) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = component.match(line)
            if not match:
                continue
            name, master = match.groups()
            if re.match(r"sg13g2_(fill|decap|antenna)", master) or master.startswith("RM_") or master == "lrc_stripe":
                continue
            if master not in sizes:
                sys.exit(f"no LEF size for {master}")
            total += sizes[master]
            if name.startswith("hold"):
                hold += sizes[master]
                count += 1
    if total == 0:
        sys.exit("no cells found")
    share = 100.0 * hold / total
    verdict = "pass" if share < limit else "FAIL"
    print(f"hold buffers {count}, {hold:.0f} of {total:.0f} um2, {share:.2f}% (limit {limit}%): {verdict}")
    sys.exit(0 if share < limit else 1)


if __name__ == "__main__":
    main()
