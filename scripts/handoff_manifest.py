#!/usr/bin/env python3
"""Write MANIFEST.rst into a hand-off folder: every file under it with its
size, SHA-256 and the commit of the checkout that wrote it, and whether that
checkout was clean. Exits 1 on an empty folder or when git cannot be read."""

import argparse
import hashlib
import pathlib
import subprocess
import sys


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def table(heading, rows):
    widths = [max(len(cell) for cell in column) for column in zip(heading, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(heading, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def read_patterns(path, folder):
    summary = {}
    for line in path.read_text().splitlines():
        if line and not line.startswith("#"):
            key, _, value = line.partition(" ")
            summary[key] = value
    needed = ("stil", "patterns", "longest_chain", "shift_period_ns", "capture_period_ns", "test_time_ms",
              "test_time_capture_20ns_ms")
    missing = [key for key in needed if key not in summary]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    stil = pathlib.Path(summary["stil"])
    if not stil.is_file() or folder.resolve() not in stil.resolve().parents:
        raise ValueError(f"{stil} is not a file in {folder}")
    count = int(summary["patterns"])
    longest = int(summary["longest_chain"])
    shift = float(summary["shift_period_ns"])
    capture = float(summary["capture_period_ns"])
    formula = float(summary["test_time_ms"].split()[0])
    exact = float(summary["test_time_capture_20ns_ms"].split()[0])
    settle = int(summary.get("settle_cycles", "0").split()[0])
    expected = (count * (longest + 1) * shift * 1e-6, count * ((longest + settle) * shift + capture) * 1e-6)
    if abs(formula - expected[0]) > 1e-3 or abs(exact - expected[1]) > 1e-3:
        raise ValueError(f"{path}: test times do not follow from its counts")
    rows = [["patterns", f"{count:,}"],
            ["longest chain", f"{longest} flops"],
            [f"test time, shift at {1e3 / shift:g} MHz", f"{formula:.2f} ms"],
            [f"with the settle cycle and the capture at its {capture:g} ns", f"{exact:.2f} ms"]]
    return ["Scan test patterns", "------------------", "",
            f"``{stil.resolve().relative_to(folder.resolve())}`` holds the stuck-at scan test patterns of the",
            "top in STIL (IEEE 1450-1999), written from the pattern generator's patterns and read back against them",
            "pattern by pattern (``logs/stil``). The test time is the pattern count times the longest chain",
            f"plus one capture cycle, all at the {shift:g} ns shift period. The second figure adds the settle",
            f"cycle of {settle} shift period ahead of each capture, in which ``scan_en`` falls with the clocks",
            "stopped, and takes the capture at its own period. Neither counts the reset before the first load",
            "nor the last unload.", ""] \
        + table(["item", "value"], rows) + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--release", required=True)
    parser.add_argument("--stripe", required=True, help="the partition's build")
    parser.add_argument("--top", required=True, help="the top's build")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--tolerance", required=True)
    parser.add_argument("--patterns", type=pathlib.Path, help="the STIL writer's summary of the scan test patterns")
    args = parser.parse_args()

    manifest = args.folder / "MANIFEST.rst"
    try:
        commit = git("rev-parse", "HEAD").strip()
        changes = [line for line in git("status", "--porcelain", "--untracked-files=all").splitlines() if line]
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"handoff_manifest: FAIL git: {error}")
        return 1
    files = sorted(path for path in args.folder.rglob("*") if path.is_file() and path != manifest)
    try:
        patterns = read_patterns(args.patterns, args.folder) if args.patterns else None
    except (OSError, ValueError) as error:
        print(f"handoff_manifest: FAIL patterns summary: {error}")
        return 1
    if not files:
        print(f"handoff_manifest: FAIL {args.folder} holds no file")
        return 1

    state = "clean" if not changes else f"not clean ({len(changes)} paths differ from the commit, listed below)"
    short = commit[:12] + ("" if not changes else "+")
    title = f"Criffel-LRC release {args.release} hand-off"
    lines = [title, "=" * len(title), "",
             f"Written by ``make handoff`` in a checkout at commit ``{commit}``, {state}.",
             f"The partition's files come from ``{args.stripe}`` and the top's from ``{args.top}``.", "",
             "Each level's folder holds its GDS (the top's with the partitions merged by the flow's GDS step),",
             "its LEF abstract, its Liberty views at the corners " + ", ".join(args.corners) + " (one timing",
             "session a corner), its final netlist and SPEF, a constraint file for each mode and corner and",
             "its scan definitions.", "",
             "Constraints ``LEVEL_MODE_CORNER.sdc`` were written from the timed final layout of each mode",
             "(" + ", ".join(args.modes) + ") with every port delay resolved to a number from the ideal",
             "clock edge, so that they read alone. Each was timed again alone and held to the project's",
             f"constraints within {args.tolerance} ns, port by port (``logs/sdc_check.rst``).", "",
             "Scan definitions were traced from each level's final database through buffers, inverters and",
             "lockup latches, with clocks and edges from the shift-mode constraints. The top's chains take",
             "in the partition's chains where they pass a partition. ``LEVEL_scan_chains.csv`` has one row a",
             "chain and ``LEVEL_scan_cells.csv`` the cells in shift order. ``LEVEL_scan.def`` holds the same",
             "chains as a DEF SCANCHAINS section, each chain in its own partition and in fixed order, a",
             "partition of the top as one element with its BITS. It was read back by OpenROAD's DEF reader",
             "together with the level's final DEF, and every element was found in order.", ""]
    if patterns:
        lines += patterns
    lines += ["Files", "-----", ""]
    rows = []
    for path in files:
        rows.append([str(path.relative_to(args.folder)), str(path.stat().st_size), digest(path), short])
    lines += table(["file", "bytes", "sha256", "commit"], rows)
    if changes:
        lines += ["", "Changes not committed", "---------------------", "", "::", ""]
        lines += [f"   {line}" for line in changes]
    manifest.write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(files)} files in {manifest}, commit {short}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
