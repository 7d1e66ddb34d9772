#!/usr/bin/env python3
"""Tables of the pattern generator's results: faults by class and level,
coverage, the largest undetected groups and the what-if runs. It also holds
the coverage goal: a level under it passes only while signoff/pending lists
it, and a listed level that meets the goal fails, so that its row is removed.
With --used-spares, the spare cells that an ECO wired into logic count in
their level, and a section lists their faults by class."""

import argparse
import collections
import json
import re
import sys

CLASSES = ["DT", "UT", "UB", "UB-CG", "UR", "AU", "ND"]
EXCLUDED = ("UT", "UB", "UB-CG", "UR")
LEVELS = {"partition": "lrc_stripe", "top": "criffel_lrc", "all": "both", "spare": "spare and revision cells"}
GOAL_LEVELS = ("partition", "top", "all")
APART = re.compile(r"^(spare\d|u_revision\.)")
SPARE = re.compile(r"^spare\d")
MEANINGS = {
    "DT": "detected",
    "UT": "tied: stuck at the value that a tie cell forces",
    "UB": "blocked: testable only with the constraints lifted and every X source loaded and observed",
    "UB-CG": "blocked, and observed only through a clock gate's enable",
    "UR": "redundant: no test even with every constraint lifted, nor in shift",
    "AU": "untestable in capture, testable with the SRAM outputs free",
    "ND": "not decided: the search was aborted",
}


def coverage(counts):
    total = sum(counts.get(name, 0) for name in CLASSES)
    testable = total - sum(counts.get(name, 0) for name in EXCLUDED)
    detected = counts.get("DT", 0)
    if not testable:
        return total, float("nan"), float("nan")
    return total, 100.0 * detected / testable, 100.0 * detected / total


def instance_cells(netlists):
    """Cell of every instance, with the partition's under each instance name."""
    cells = {}
    modules = {}
    current = None
    for path in netlists:
        for line in open(path):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                current = modules.setdefault(match.group(1), {})
                continue
            match = re.match(r"\s*([A-Za-z_]\w*)\s+\\?(\S+)\s*\(", line)
            if match and current is not None and match.group(1) not in ("module", "input", "output", "wire"):
                current[match.group(2)] = match.group(1)
    for top in modules:
        if not any(top in inner.values() for inner in modules.values()):
            for name, cell in modules[top].items():
                if cell in modules:
                    for inner, leaf in modules[cell].items():
                        cells[f"{name}/{inner}"] = leaf
                cells[name] = cell
    return cells


def used_spares(path):
    """Instance names of a used-spares list, one a line, '#' comments."""
    names = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) > 1 or not SPARE.match(words[0].split("/")[-1]):
            sys.exit(f"report: {path}:{number}: {line.strip()!r} is not one spare cell's name")
        if words[0] not in names:
            names.append(words[0])
    if not names:
        sys.exit(f"report: {path} names no instance")
    return names


def used_section(used, faults, cells):
    """The used spare cells' faults by class, each undetected one, and why."""
    levels = sorted({LEVELS["partition" if name.startswith("u_stripe") and "/" in name else "top"] for name in used})
    by_class = collections.Counter(name for name, _, _, _ in faults)
    lines = [f"used spare cells: {len(used)}, their {len(faults)} faults counted in {' and '.join(levels)}", ""]
    rows = [[name, MEANINGS[name], by_class.get(name, 0)] for name in CLASSES]
    lines.append(table(rows, ["class", "what it means", "faults"]))
    lines.append("")
    order = sorted(faults, key=lambda fault: (CLASSES.index(fault[0]), used.index(fault[1]), fault[2], fault[3]))
    rows = [[path, cells[path], pin, value, name] for name, path, pin, value in order if name != "DT"]
    lines.append(table(rows, ["instance", "cell", "pin", "stuck at", "class"]) if rows else
                 "every fault of the used spare cells is detected")
    lines.append("")
    flops = [name for name in used if name.endswith("_flop")]
    if flops:
        what = "is a non-scan spare flop" if len(flops) == 1 else "are non-scan spare flops"
        lines.append(f"reason: {', '.join(flops)} {what}, an X source in capture like the TAP's flops, so no "
                     "single-capture pattern observes the logic before it or the logic after it; that logic's "
                     "function rests on the functional testbench.")
    else:
        lines.append("reason: no used spare cell is a flop, so their faults are classed like those of any other cell.")
    lines.append("")
    return lines


def group_name(path):
    local = path.split("/")[-1]
    parts = local.split(".")
    if len(parts) == 1:
        prefix = re.sub(r"\d.*", "", local).strip("_") or "synthesized gates"
        return f"({prefix})"
    return ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in parts[:2])


def table(rows, header):
    widths = [max(len(str(row[k])) for row in rows + [header]) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the generator's output folder")
    parser.add_argument("--goal", type=float, default=98.0)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--used-spares", metavar="FILE", help="the spare cells that an ECO wired into logic")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    summary = json.load(open(f"{args.run}/summary.json"))
    status = {}
    for line in open(f"{args.run}/faults.txt"):
        if line.startswith("#"):
            continue
        words = line.split()
        if words[0] != "fault" or len(words) != 8:
            sys.exit(f"report: cannot read {line.strip()!r}")
        status[int(words[1])] = words[2]
    cells = instance_cells(args.netlists)
    used = used_spares(args.used_spares) if args.used_spares else []
    missing = [name for name in used if name not in cells]
    if missing:
        sys.exit(f"report: used spares not in the netlists: {' '.join(missing)}")
    if used != summary.get("used_spares", []):
        sys.exit(f"report: the generator ran with used spares {summary.get('used_spares', [])}, not {used}")
    if used:
        LEVELS["spare"] = "unused spare and revision cells"
    used_set = set(used)
    used_faults = []
    by_cell = collections.Counter()
    by_group = collections.Counter()
    counts = {level: collections.Counter() for level in LEVELS}
    for line in open(f"{args.run}/faults.txt.members"):
        if line.startswith("#"):
            continue
        klass, value, path, pin = line.split()
        name = status[int(klass)]
        level = "partition" if "/" in path and path.startswith("u_stripe") else "top"
        if path in used_set:
            used_faults.append((name, path, pin, value))
        if APART.match(path.split("/")[-1]) and path not in used_set:
            level = "spare"
        else:
            counts["all"][name] += 1
        counts[level][name] += 1
        if name in ("AU", "ND"):
            cell = cells.get(path)
            if cell is None:
                sys.exit(f"report: no cell for instance {path}")
            by_cell[(LEVELS[level], cell, name)] += 1
            by_group[(LEVELS[level], group_name(path), name)] += 1
    for level in LEVELS:
        if level not in summary["levels"]:
            sys.exit(f"report: the generator's summary has no level {level}")
        given = summary["levels"][level]["uncollapsed"]
        if any(given.get(name, 0) != counts[level][name] for name in CLASSES):
            sys.exit(f"report: {level} counts differ from the generator's summary")

    lines = []
    rows = []
    for level in LEVELS:
        for kind in ("uncollapsed", "collapsed"):
            given = summary["levels"][level][kind]
            total, test, fault = coverage(given)
            rows.append([LEVELS[level], kind, total] + [given.get(name, 0) for name in CLASSES] +
                        [given.get("DT-chain", 0), f"{test:.2f}%", f"{fault:.2f}%"])
    lines.append(table(rows, ["level", "faults", "all"] + CLASSES + ["DT by shift", "test cov.", "fault cov."]))
    lines.append("")

    rows = []
    for level in ("partition", "top", "all"):
        given = dict(summary["levels"][level]["uncollapsed"])
        total, base, _ = coverage(given)
        for what in summary["what_if"]:
            gain = what["faults"] if level == "all" else what[level]
            changed = dict(given)
            changed["DT"] = changed.get("DT", 0) + gain
            changed["AU"] = changed.get("AU", 0) - gain
            _, test, _ = coverage(changed)
            rows.append([LEVELS[level], what["name"], gain, f"{base:.2f}%", f"{test:.2f}%", what["patterns"]])
    lines.append(table(rows, ["level", "what-if", "faults gained", "test cov.", "with it", "patterns"]))
    lines.append("")

    rows = [[level, cell, name, number] for (level, cell, name), number in by_cell.most_common(15)]
    lines.append(table(rows, ["level", "cell", "class", "faults"]) if rows else "no undetected faults by cell")
    lines.append("")
    rows = [[level, group, name, number] for (level, group, name), number in by_group.most_common(15)]
    lines.append(table(rows, ["level", "hierarchy", "class", "faults"]) if rows else "no undetected faults by hierarchy")
    lines.append("")
    if used:
        lines += used_section(used, used_faults, cells)

    pending = set()
    try:
        for line in open(args.pending):
            if line.strip() and not line.startswith("#"):
                pending.add(line.split()[0])
    except FileNotFoundError:
        pass
    verdict = 0
    for level in ("partition", "top", "all"):
        _, test, _ = coverage(summary["levels"][level]["uncollapsed"])
        key = f"atpg:test_coverage:{LEVELS[level]}"
        if test < args.goal:
            state = "OPEN (listed in signoff/pending)" if key in pending else "FAIL"
        else:
            state = "FAIL (meets the goal but is listed in signoff/pending)" if key in pending else "PASS"
        if state.startswith("FAIL"):
            verdict = 1
        lines.append(f"coverage {LEVELS[level]}: test coverage {test:.2f}% against {args.goal:.0f}%: {state}")
    text = "\n".join(lines) + "\n"
    open(args.output, "w").write(text)
    print(text, end="")
    print(f"report: {summary['patterns']} patterns, {summary['faults']} faults, "
          f"{'PASS' if verdict == 0 else 'FAIL'}")
    sys.exit(verdict)


if __name__ == "__main__":
    main()
