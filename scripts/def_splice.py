#!/usr/bin/env python3
"""Splice the wiring of an ECO's changed nets into the patched DEF.

The patched DEF holds the rewired netlist: nets routed whole have no wiring,
and stub nets keep their old wiring. The routed DEF comes from the scratch
session in which only the changed nets were routed. A net routed whole takes
the routed wiring; a stub net keeps its old wiring, less the vias that stood
on pins it lost, and gains the routed branch. Exits 1 on any net, path or via
that cannot be matched, and on router violations other than the two ends of
each anchor window, where the held wiring abuts the anchor in the scratch
session and is one net again after the splice.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"def_splice: {message}")


def net_statements(text, path):
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        fail(f"{path} has no NETS section")
    body = text[start.end():end.start()]
    statements = {}
    offset = start.end()
    for match in re.finditer(r"-\s+(\S+)(.*?);\s*$", body, re.S | re.M):
        statements[match.group(1)] = (offset + match.start(), offset + match.end(), match.group(0))
    return statements


def split_routing(statement, name):
    """Returns the statement without its wiring, and the wiring's paths."""
    at = statement.find("+ ROUTED")
    if at < 0:
        return statement.rstrip().rstrip(";").rstrip(), []
    head = statement[:at].rstrip()
    wiring = statement[at + len("+ ROUTED"):].rstrip().rstrip(";")
    if re.search(r"\+\s*(USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE|FIXED|COVER|NOSHIELD)\b", wiring):
        fail(f"{name}: an attribute follows the wiring")
    paths = [" ".join(path.split()) for path in re.split(r"\bNEW\b", wiring)]
    if any(not path for path in paths):
        fail(f"{name}: an empty path")
    return head, paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True, help="changed_nets.txt of the edit")
    parser.add_argument("--routed-as", required=True, help="how the scratch session routed each stub net")
    parser.add_argument("--dropped", required=True, help="vias dropped from stub nets")
    parser.add_argument("--drc", required=True, help="the scratch router's violations")
    parser.add_argument("--drc-left", required=True, help="the router's violations beyond the windows, as its report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kinds = {}
    with open(args.changed) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 3 or words[1] not in ("stub", "whole"):
                fail(f"cannot read '{line.strip()}' in {args.changed}")
            kinds[words[0]] = words[1]
    with open(args.routed_as) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2 or words[0] not in kinds or kinds[words[0]] != "stub" or words[1] not in ("stub", "whole"):
                fail(f"cannot read '{line.strip()}' in {args.routed_as}")
            kinds[words[0]] = words[1]
    dropped = {}
    with open(args.dropped) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5:
                fail(f"cannot read '{line.strip()}' in {args.dropped}")
            dropped.setdefault(words[0], []).append(f"{words[1]} ( {words[2]} {words[3]} ) {words[4]}")

    # router violations: only the anchor windows' two ends may remain
    with open(args.drc) as handle:
        report = handle.read()
    violations = re.findall(r"violation type: (.+?)\n\s*srcs: (.+?)\n\s*bbox = (.+?)\n", report)
    with open(args.routed) as handle:
        routed_text = handle.read()
    anchor_count = len(re.findall(r"^\s*-\s+eco_anchor_\d+\s", routed_text, re.M))
    window_ends = 0
    others = []
    left = []
    for block in re.findall(r"violation type: .+?\n\s*srcs: .+?\n\s*bbox = .+?\n", report):
        kind, sources = re.match(r"violation type: (.+?)\n\s*srcs: (.+?)\n", block).groups()
        nets = re.findall(r"net:(\S+)", sources)
        if not (kind == "Short" and len(nets) == 2 and any(net.startswith("eco_held_") for net in nets)):
            left.append(block)
    with open(args.drc_left, "w") as handle:
        handle.write("".join(left))
    for kind, sources, box in violations:
        nets = re.findall(r"net:(\S+)", sources)
        if kind == "Short" and len(nets) == 2 and any(net.startswith("eco_held_") for net in nets) \
                and any(kinds.get(net) == "stub" for net in nets):
            window_ends += 1
        else:
            others.append(f"{kind} {sources} {box}")
    if others:
        fail("router violations beyond the anchor windows:\n  " + "\n  ".join(others))
    if window_ends != 2 * anchor_count:
        fail(f"{window_ends} window ends for {anchor_count} anchors, not two each")

    for name in dropped:
        if kinds.get(name) != "stub":
            fail(f"{name}: a via to drop on a net that is not a stub")

    with open(args.patched) as handle:
        patched_text = handle.read()
    patched = net_statements(patched_text, args.patched)
    routed = net_statements(routed_text, args.routed)

    edits = []
    for name, kind in sorted(kinds.items()):
        if name not in patched:
            fail(f"{name} is not in {args.patched}")
        start, end, statement = patched[name]
        head, old_paths = split_routing(statement, name)
        new_paths = split_routing(routed[name][2], name)[1] if name in routed else []
        if kind == "whole":
            paths = new_paths
        else:
            for via in dropped.get(name, []):
                if via not in old_paths:
                    fail(f"{name}: no path '{via}' to drop")
                old_paths.remove(via)
            if not new_paths:
                fail(f"{name}: the router laid no branch")
            paths = old_paths + new_paths
        text = head
        if paths:
            text += "\n      + ROUTED " + "\n      NEW ".join(paths)
        edits.append((start, end, text + " ;"))

    out = patched_text
    for start, end, text in sorted(edits, reverse=True):
        out = out[:start] + text + out[end:]
    with open(args.out, "w") as handle:
        handle.write(out)
    stubs = sum(1 for kind in kinds.values() if kind == "stub")
    print(f"def_splice: {len(kinds)} nets, {stubs} with a branch on their old wiring, "
          f"{len(kinds) - stubs} routed whole, {sum(len(v) for v in dropped.values())} vias dropped, "
          f"{anchor_count} anchors")


if __name__ == "__main__":
    main()
