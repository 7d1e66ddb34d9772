#!/usr/bin/env python3
"""Judge the logs of the pattern testbench: one run against what it should
show, or the runs of the fault cross-check against the generator's verdicts."""

import argparse
import csv
import os
import re
import sys

MISMATCH = re.compile(r"^MISMATCH pattern (-?\d+) cycle (\w+) port (\S+)(?: chain (\d+) flop (-?\d+))?"
                      r" expected (\S) seen (\S)")
SUMMARY_PASS = re.compile(r"^PATTERNS PASS (\d+) patterns, (\d+) bits compared, (\d+) tester cycles")
SUMMARY_FAIL = re.compile(r"^PATTERNS FAIL (\d+) mismatches in (\d+) bits compared, (\d+) patterns, "
                          r"(\d+) tester cycles.*; first: (.*)$")


class Run:
    """What one log shows: pass, fail (mismatches) or broken (no summary)."""

    def __init__(self, path):
        self.path = path
        self.mismatches = []
        self.summary = None
        self.problem = None
        self.state = "broken"
        self.first = ""
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            self.problem = "no log"
            return
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
        errors = [line for line in lines if line.startswith("PATTERNS ERROR")]
        for line in lines:
            match = MISMATCH.match(line)
            if match:
                self.mismatches.append(match)
            if SUMMARY_PASS.match(line) or SUMMARY_FAIL.match(line):
                self.summary = line
        if errors:
            self.problem = errors[0][:200]
        elif self.summary is None:
            self.problem = "no summary line (crash or time-out): " + (lines[-1][:160] if lines else "empty log")
        elif SUMMARY_PASS.match(self.summary):
            if self.mismatches:
                self.problem = "a pass line after mismatches"
            else:
                self.state = "pass"
        else:
            self.state = "fail"
            self.first = SUMMARY_FAIL.match(self.summary).group(5)
        if self.problem:
            self.state = "broken"

    def first_pattern(self):
        match = re.match(r"pattern (-?\d+)", self.first)
        return int(match.group(1)) if match else None


def read_cells(path):
    cells = {}
    if not path:
        return cells
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["kind"] == "flop":
                cells[(int(row["chain"]), int(row["bit"]))] = row["cell"]
    return cells


def describe(match, cells):
    pattern, cycle, port, chain, flop, expected, seen = match.groups()
    text = f"pattern {pattern} cycle {cycle} port {port} expected {expected} seen {seen}"
    if chain is not None:
        cell = cells.get((int(chain), int(flop)))
        where = f"flop {flop} of chain {chain} from scan_in" if int(flop) > 0 else "a bit of the next load"
        text += f", {where}" + (f" ({cell})" if cell else "")
    return text


def judge_run(args):
    run = Run(args.log)
    cells = read_cells(args.cells)
    label = args.label or args.log
    if run.state == "broken":
        print(f"{label}: FAIL the run is broken: {run.problem}")
        return 1
    print(f"{label}: {run.summary}")
    for match in run.mismatches[:args.show]:
        print(f"  {describe(match, cells)}")
    if run.state != args.expect:
        print(f"{label}: FAIL the run should {'pass' if args.expect == 'pass' else 'fail'}")
        return 1
    if args.first_at and not run.first.startswith(args.first_at):
        print(f"{label}: FAIL the first mismatch is not at {args.first_at}")
        return 1
    return 0


def judge_xcheck(args):
    faults = []
    subset = None
    with open(args.xcheck) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "subset":
                subset = [int(word) for word in words[2:]]
            elif words[0] == "fault" and len(words) >= 7 and words[5] in ("0", "1"):
                faults.append(words[1:7])
            else:
                sys.exit(f"patterns_verdict: FAIL {args.xcheck}:{number}: unread line {line.strip()[:60]}")
    if subset is None:
        sys.exit(f"patterns_verdict: FAIL {args.xcheck}: no subset line")
    if args.ids:
        wanted = set(args.ids.split())
        faults = [fault for fault in faults if fault[0] in wanted]
        if len(faults) != len(wanted):
            sys.exit("patterns_verdict: FAIL some of the sampled faults are not in the cross-check file")

    rows = []
    counts = {"agree": 0, "disagree": 0, "broken": 0, "detected": 0, "first_differs": 0}
    for fault_id, value, instance, pin, detected, generator_first in faults:
        folder = os.path.join(args.folder, f"f{fault_id}")
        run = Run(os.path.join(folder, "sim.log"))
        plant = os.path.join(folder, "plant.log")
        planted = os.path.isfile(plant) and open(plant).read().startswith(f"plant_fault: fault {fault_id} ")
        if not planted:
            run.state, run.problem = "broken", "fault not planted"
        seconds = ""
        if os.path.isfile(os.path.join(folder, "seconds")):
            seconds = open(os.path.join(folder, "seconds")).read().strip()
        generator = "detected" if detected == "1" else "undetected"
        if run.state == "broken":
            simulator, outcome = "broken: " + run.problem, "broken"
        else:
            simulator = "detected" if run.state == "fail" else "undetected"
            outcome = "agree" if simulator == generator else "disagree"
        counts[outcome] += 1
        counts["detected"] += simulator == "detected"
        simulator_first = run.first_pattern() if run.state == "fail" else None
        # the generator counts its first detecting pattern from the start of the subset
        if generator_first != "-":
            if not 0 <= int(generator_first) < len(subset):
                sys.exit(f"patterns_verdict: FAIL fault {fault_id}: first pattern {generator_first} "
                         f"outside the subset of {len(subset)}")
            generator_first = subset[int(generator_first)]
        if outcome == "agree" and simulator == "detected" and generator_first != simulator_first:
            counts["first_differs"] += 1
        rows.append([fault_id, instance, pin, value, generator, simulator, run.first,
                     "-" if generator_first == "-" else generator_first,
                     "-" if simulator_first is None else simulator_first, outcome, seconds])

    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["fault", "instance", "pin", "value", "generator", "simulator", "first_mismatch",
                         "generator_first_pattern", "simulator_first_pattern", "outcome", "seconds"])
        writer.writerows(rows)
    for row in rows:
        if row[9] != "agree":
            print(f"  fault {row[0]} {row[1]} {row[2]} stuck-at {row[3]}: generator {row[4]}, simulator {row[5]}")
    total = len(rows)
    print(f"{args.label}: {total} faults on a subset of {len(subset)} patterns, {counts['agree']} agree "
          f"({counts['detected']} detected by the simulator), {counts['disagree']} disagree, "
          f"{counts['broken']} broken runs; first detecting pattern differs for {counts['first_differs']}; "
          f"table {args.output}")
    if total < args.min_faults:
        print(f"{args.label}: FAIL {total} faults, at least {args.min_faults} wanted")
        return 1
    return 0 if counts["agree"] == total else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="one run")
    run.add_argument("log")
    run.add_argument("--expect", choices=("pass", "fail"), default="pass")
    run.add_argument("--first-at", help="with --expect fail: the start of the first mismatch's text")
    run.add_argument("--cells", help="scan cells table, to name the flops of mismatches")
    run.add_argument("--show", type=int, default=10)
    run.add_argument("--label")
    xcheck = commands.add_parser("xcheck", help="the fault cross-check")
    xcheck.add_argument("xcheck")
    xcheck.add_argument("folder")
    xcheck.add_argument("-o", "--output", required=True)
    xcheck.add_argument("--ids", help="only these faults")
    xcheck.add_argument("--min-faults", type=int, default=1)
    xcheck.add_argument("--label", default="patterns-xcheck")
    args = parser.parse_args()
    sys.exit(judge_run(args) if args.command == "run" else judge_xcheck(args))


if __name__ == "__main__":
    main()
