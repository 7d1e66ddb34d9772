#!/usr/bin/env python3
"""Write a copy of a gate-level netlist with one deliberate fault, for the
controls that a netlist check must fail on. Instances are picked by query:
the Nth instance (from 0, in file order) of a cell that matches a pattern.

  --tie CELL N PIN VALUE    connect the pin to a constant
  --swap CELL N M PIN       exchange the nets on the pin of two instances
  --remove NAME             drop every instance whose name matches, such as
                            the spare cells that stay out of a proof
  --keep FILE               with --remove, keep the instances that FILE names,
                            one a line ('#' starts a comment), and the spare
                            tie cells that drive them: the spare cells that an
                            ECO put to use"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CONNECTION = re.compile(r"\.\w+\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
SPARE = re.compile(r"^spare\d")
SPARE_TIE = re.compile(r"^spare\d+_tie\d+$")


def instances(lines, pattern):
    """(first line, last line) of each instance whose cell matches."""
    found = []
    start = None
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
            start = number if re.fullmatch(pattern, match.group(1)) else None
        if start is not None and line.rstrip().endswith(");"):
            found.append((start, number))
            start = None
    return found


def pin_span(text, pin):
    """Position of the connection of .PIN( ... ) in an instance's text."""
    match = re.search(rf"\.{re.escape(pin)}\s*\(", text)
    if not match:
        return None
    depth, position = 1, match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return match.end(), position - 1


def used_names(path):
    """Instance names of a used-spares list, each checked to be a spare."""
    names = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) > 1:
                sys.exit(f"netlist_edit: {path}:{number}: one instance name a line, not '{line.strip()}'")
            if not SPARE.match(words[0].split("/")[-1]):
                sys.exit(f"netlist_edit: {path}:{number}: {words[0]} is not a spare cell")
            names.append(words[0])
    if not names:
        sys.exit(f"netlist_edit: {path} names no instance")
    return names


def pick(lines, found, index, cell):
    if index >= len(found):
        sys.exit(f"netlist_edit: {len(found)} instances of {cell}, asked for number {index}")
    first, last = found[index]
    return first, last, "".join(lines[first:last + 1])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--tie", nargs=4, metavar=("CELL", "N", "PIN", "VALUE"))
    parser.add_argument("--swap", nargs=4, metavar=("CELL", "N", "M", "PIN"))
    parser.add_argument("--remove", metavar="NAME")
    parser.add_argument("--keep", metavar="FILE")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as text:
        lines = text.read().splitlines(keepends=True)

    if args.keep and not args.remove:
        sys.exit("netlist_edit: --keep goes with --remove")

    if args.remove:
        found = [(first, last) for first, last in instances(lines, r"\S+")
                 if re.fullmatch(args.remove, INSTANCE.match(lines[first]).group(2).lstrip("\\"))]
        if not found:
            sys.exit(f"netlist_edit: no instance matches {args.remove}")
        kept = []
        if args.keep:
            names = {INSTANCE.match(lines[first]).group(2).lstrip("\\"): (first, last) for first, last in found}
            listed = used_names(args.keep)
            missing = [name for name in listed if name not in names]
            if missing:
                sys.exit(f"netlist_edit: {len(missing)} listed instances are not among those matching "
                         f"{args.remove}: {' '.join(missing)}")
            kept = [names[name] for name in dict.fromkeys(listed)]
            read = {net for first, last in kept for net in CONNECTION.findall("".join(lines[first:last + 1]))}
            # A used gate may keep a tied input, so the tie cell that drives
            # it stays too, or the proof would see that input float.
            ties = sorted(span for name, span in names.items() if SPARE_TIE.match(name) and span not in kept and
                          set(CONNECTION.findall("".join(lines[span[0]:span[1] + 1]))) & read)
            kept += ties
            found = [span for span in found if span not in set(kept)]
        for first, last in reversed(found):
            del lines[first:last + 1]
        print(f"netlist_edit: {len(found)} instances matching {args.remove} removed")
        if args.keep:
            print(f"netlist_edit: {len(kept) - len(ties)} listed in {args.keep} kept, "
                  f"with {len(ties)} tie cells that drive them")
    elif args.tie:
        cell, index, pin, value = args.tie
        first, last, text = pick(lines, instances(lines, cell), int(index), cell)
        span = pin_span(text, pin)
        if not span:
            sys.exit(f"netlist_edit: no pin {pin} on instance {index} of {cell}")
        old = text[span[0]:span[1]]
        text = text[:span[0]] + value + text[span[1]:]
        lines[first:last + 1] = [text]
        print(f"netlist_edit: {INSTANCE.match(text).group(2)} pin {pin}: {old.strip()} -> {value}")
    elif args.swap:
        cell, index, other, pin = args.swap
        found = instances(lines, cell)
        picked = [pick(lines, found, int(number), cell) for number in (index, other)]
        spans = [pin_span(text, pin) for _, _, text in picked]
        if not all(spans):
            sys.exit(f"netlist_edit: pin {pin} missing on instance {index} or {other} of {cell}")
        nets = [text[span[0]:span[1]] for (_, _, text), span in zip(picked, spans)]
        for (first, last, text), span, net in sorted(zip(picked, spans, reversed(nets)), reverse=True):
            lines[first:last + 1] = [text[:span[0]] + net + text[span[1]:]]
        names = [INSTANCE.match(text).group(2) for _, _, text in picked]
        print(f"netlist_edit: pin {pin} of {names[0]} ({' '.join(nets[0].split())}) and {names[1]} ({' '.join(nets[1].split())}) swapped")
    else:
        sys.exit("netlist_edit: give --tie or --swap")

    with open(args.output, "w") as out:
        out.writelines(lines)


if __name__ == "__main__":
    main()
