#!/usr/bin/env python3
"""Hold the flat timing logs of the top level to the plan's clock and slack targets.

Usage: check_flat_timing.py FLAT_DIR [--skew NS] [--boundary NS] [--boundary-goal NS] [--macro-pins N]
"""
import argparse
import pathlib
import re
import sys

MODES = ("func", "mbist", "shift", "capture")
CORNERS = ("slow", "fast")
PARTITIONS = tuple(f"u_stripe{k}" for k in range(4))

SLACK = re.compile(r"^flat (\w+)\s+(\w+)\s+setup\s+(-?[\d.]+) ns \(.*\) hold\s+(-?[\d.]+) ns \(.*\) (both levels|partition by its view)$")
LEVEL = re.compile(r"^flat clock (\w+)\s+(u_stripe\d macros|top macros|u_stripe\d|top)\s+(\d+) sinks (-?[\d.]+) to (-?[\d.]+) ns, mean (-?[\d.]+)$")
SKEW = re.compile(r"^flat clock (\w+)\s+skew over all core_clk registers and macro clock pins (-?[\d.]+) ns$")
BOUNDARY = re.compile(r"^flat boundary (\w+)\s+(u_stripe\d) (top drivers|partition input registers|partition output registers|top receivers)\s+(\d+) registers (-?[\d.]+) to (-?[\d.]+) ns$")

SCAN_ENABLE = re.compile(r"^flat scan_en (shift|capture)\s+(\w+)\s+(rise|fall) slack\s+(-?[\d.]+) ns at (\S+)$")

SIDES = (("top drivers", "partition input registers"), ("partition output registers", "top receivers"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat_dir", type=pathlib.Path)
    parser.add_argument("--skew", type=float, default=0.8)
    parser.add_argument("--boundary", type=float, default=0.2)
    # the project's own goal at every partition edge, under the limit
    parser.add_argument("--boundary-goal", type=float, default=0.18)
    parser.add_argument("--macro-pins", type=int, default=8)
    # no timed scan_en path has more slack than the settle cycles and the
    # capture cycle together, which the tester's edges give
    parser.add_argument("--tester", type=pathlib.Path, default=pathlib.Path("constraints/tester.tcl"))
    args = parser.parse_args()

    failures = []
    slack = {}
    skew = {}
    macros = {}
    boundary = {}
    scan_enable = {}
    for mode in MODES:
        for corner in CORNERS:
            log = args.flat_dir / f"{mode}.{corner}.log"
            if not log.exists():
                failures.append(f"{log}: missing")
                continue
            for line in log.read_text().splitlines():
                if not line.startswith("flat "):
                    continue
                if match := SLACK.match(line):
                    if match[5] != "both levels":
                        failures.append(f"{log.name}: timed with the partition's view, not both netlists")
                    slack[(match[1], match[2])] = (float(match[3]), float(match[4]))
                elif match := LEVEL.match(line):
                    if match[2].endswith("macros"):
                        macros[(match[1], match[2])] = int(match[3])
                elif match := SKEW.match(line):
                    skew[match[1]] = float(match[2])
                elif match := BOUNDARY.match(line):
                    boundary[(match[1], match[2], match[3])] = (float(match[5]), float(match[6]))
                elif match := SCAN_ENABLE.match(line):
                    scan_enable[(match[1], match[2])] = (match[3], float(match[4]), match[5])
                else:
                    failures.append(f"{log.name}: unparsed line: {line}")

    print(f"{'mode':8} {'corner':6} {'setup ns':>9} {'hold ns':>9}")
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in slack:
                failures.append(f"no slack line for {mode} at {corner}")
                continue
            setup, hold = slack[(mode, corner)]
            print(f"{mode:8} {corner:6} {setup:9.3f} {hold:9.3f}")
            if setup < 0 or hold < 0:
                failures.append(f"{mode} {corner}: setup {setup:.3f} ns, hold {hold:.3f} ns")

    tester = args.tester.read_text() if args.tester.exists() else ""
    shift_period = re.search(r"^set tester_shift\s+\{period ([\d.]+)", tester, re.M)
    capture_period = re.search(r"^set tester_capture\s+\{period ([\d.]+)", tester, re.M)
    settle = re.search(r"^set tester_settle_cycles\s+(\d+)", tester, re.M)
    if not (shift_period and capture_period and settle):
        failures.append(f"{args.tester}: no shift period, capture period or settle cycles")
        window = 0.0
    else:
        window = int(settle[1]) * float(shift_period[1]) + float(capture_period[1])
    for mode in ("shift", "capture"):
        for corner in CORNERS:
            if (mode, corner) not in scan_enable:
                failures.append(f"no scan_en line for {mode} at {corner}")
                continue
            edge, value, endpoint = scan_enable[(mode, corner)]
            print(f"scan_en {edge} into {mode} at {corner}: slack {value:.3f} ns at {endpoint}")
            if value < 0:
                failures.append(f"scan_en {edge} into {mode} at {corner}: slack {value:.3f} ns")
            elif value > window:
                failures.append(f"scan_en {edge} into {mode} at {corner}: slack {value:.3f} ns exceeds the "
                                f"{window:.1f} ns of the settle and capture cycles, so no real path was timed")

    for corner in CORNERS:
        if corner not in skew:
            failures.append(f"no skew line at {corner}")
            continue
        print(f"skew {corner}: {skew[corner]:.3f} ns (limit {args.skew})")
        if skew[corner] > args.skew:
            failures.append(f"skew {skew[corner]:.3f} ns at {corner} over {args.skew}")
        for level in [f"{p} macros" for p in PARTITIONS]:
            count = macros.get((corner, level), 0)
            if count != args.macro_pins:
                failures.append(f"{level} at {corner}: {count} macro clock pins timed, {args.macro_pins} expected")

    for corner in CORNERS:
        for partition in PARTITIONS:
            for pair in SIDES:
                ranges = [boundary.get((corner, partition, side)) for side in pair]
                if None in ranges:
                    failures.append(f"no boundary lines for {partition} {' and '.join(pair)} at {corner}")
                    continue
                spread = max(high for _, high in ranges) - min(low for low, _ in ranges)
                print(f"boundary {corner} {partition} {pair[0]} / {pair[1]}: {spread:.3f} ns "
                      f"(goal {args.boundary_goal}, limit {args.boundary})")
                if spread > args.boundary:
                    failures.append(f"{partition} {pair[0]} and {pair[1]} spread {spread:.3f} ns at {corner} "
                                    f"over the limit of {args.boundary}")
                elif spread > args.boundary_goal:
                    failures.append(f"{partition} {pair[0]} and {pair[1]} spread {spread:.3f} ns at {corner} "
                                    f"over the goal of {args.boundary_goal}")

    for failure in failures:
        print("FAIL", failure)
    print("flat timing:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
