#!/usr/bin/env python3
"""Write the figures of a patterns-power run into a short report."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import check_ir_modes  # noqa: E402

LEVELS = (("lrc_stripe", "partition", 0.4), ("criffel_lrc", "top", 1.6))
SUMMARY = re.compile(r"capture_power design (\S+) partitions (\d+) internal (\S+) switching (\S+) leakage (\S+) "
                     r"partition (\S+) power (\S+) W$")
ACTIVITY = re.compile(r"capture_power (flops|inputs) (\d+) activity (\S+)$")
RATE_KEYS = ("shift", "stream", "load", "unload", "unload_unknown", "capture", "capture_known")


def table(heading, rows):
    widths = [max(len(cell) for cell in column) for column in zip(heading, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(heading, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def read_activity(path, problems):
    figures = {}
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2:
            problems.append(f"{path}: unparsed line '{line}'")
            continue
        try:
            figures[words[0]] = float(words[1])
        except ValueError:
            problems.append(f"{path}: unparsed value in '{line}'")
    needed = [f"{group}_{key}" for group in ("partition", "top", "all") for key in RATE_KEYS]
    needed += ["patterns", "partition_worst_shift", "partition_worst_capture", "capture_inputs", "earlier_rate",
               "partition_busiest_load", "top_busiest_load", "shift_higher_partition", "shift_higher_top",
               "shift_cycles", "shift_period_ns"]
    for key in needed:
        if key not in figures or not math.isfinite(figures[key]):
            problems.append(f"{path}: no figure {key}")
    return figures


def read_capture(folder, level, scale, problems):
    log = Path(folder) / level / "capture.log"
    grid = Path(folder) / level / "capture.grid.log"
    result = {"activity": {}}
    for path in (log, grid):
        if not path.is_file():
            problems.append(f"{path}: missing")
            return None
    for line in log.read_text(errors="replace").splitlines():
        match = SUMMARY.match(line)
        if match:
            if match.group(1) != level:
                problems.append(f"{log}: summary of {match.group(1)}")
            result["partitions"] = int(match.group(2))
            for key, text in zip(("internal", "switching", "leakage", "partition", "power"), match.groups()[2:]):
                result[key] = float(text)
        match = ACTIVITY.match(line)
        if match:
            result["activity"][match.group(1)] = (int(match.group(2)), float(match.group(3)))
        if "[ERROR" in line or line.startswith("Error"):
            problems.append(f"{log}: {line}")
    if "power" not in result or len(result["activity"]) != 2:
        problems.append(f"{log}: no power summary or activity lines")
        return None
    _, sources, connected, reports = check_ir_modes.read_log(grid, problems)
    result["drop"] = {}
    supply = [report.get("Supply voltage") for report in reports if report.get("Net") == "VDD"]
    if len(supply) != 1 or not supply[0]:
        problems.append(f"{grid}: no VDD supply voltage")
        return None
    for report in reports:
        if "Net" in report and "Worstcase IR drop" in report and "Total power" in report:
            percent = 100.0 * report["Worstcase IR drop"] / supply[0]
            result["drop"][report["Net"]] = (report["Worstcase IR drop"], percent, report["Total power"])
    for net in ("VDD", "VSS"):
        analysed = result["drop"].get(net, (None, None, None))[2]
        if analysed is not None and abs(analysed - scale * result["power"]) > 0.01 * scale * result["power"]:
            problems.append(f"{grid}: {net} analysed at {analysed:.3e} W, set to {scale * result['power']:.3e} W")
        if net not in result["drop"]:
            problems.append(f"{grid}: no IR report for {net}")
        if net not in connected or not sources.get(net):
            problems.append(f"{grid}: {net} not connected or without sources")
    return result


def read_shift(folder, scale, figures, problems, run="shift"):
    rows = []
    for level, name, limit in LEVELS:
        log = folder / run / level / "shift.log"
        expected = figures[f"{name}_busiest_load"] if run == "shift" else figures["earlier_rate"]
        used = None
        if log.is_file():
            for line in log.read_text(errors="replace").splitlines():
                match = re.match(r"ir_modes scan flops (\d+) activity (\S+)$", line)
                if match:
                    used = float(match.group(2))
        if used is None or abs(used - expected) > 1e-4:
            problems.append(f"{log}: scan flops at {used}, expected {expected:.4f} for the {name}")
        rows += check_ir_modes.check_level(level, limit, folder / run / level, scale, problems)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--generator", required=True, help="the pattern generator's summary, for its seed")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    problems = []
    folder = Path(args.folder)
    try:
        generator = json.loads(Path(args.generator).read_text())
        seed = int(generator["seed"])
        if int(generator["patterns"]) != int(read_activity(folder / "activity.txt", []).get("patterns", -1)):
            problems.append(f"{args.generator}: {generator['patterns']} patterns, not those measured")
    except (OSError, ValueError, KeyError) as error:
        print(f"power_report: FAIL generator summary {args.generator}: {error}")
        return 1
    figures = read_activity(folder / "activity.txt", problems)
    captures = {level: read_capture(folder, level, args.scale, problems) for level, _, _ in LEVELS}
    higher = not problems and (figures["shift_higher_partition"] or figures["shift_higher_top"])
    shift_rows = read_shift(folder, args.scale, figures, problems) if higher else []
    earlier_rows = read_shift(folder, args.scale, figures, problems, "shift_earlier") if higher else []
    if problems:
        for problem in problems:
            print(f"power_report: FAIL {problem}")
        return 1

    earlier = figures["earlier_rate"]
    title = "Shift and capture activity of the scan patterns"
    lines = [title, "=" * len(title), "",
             f"Generated by dft/power_report.py from ``{folder}``, on {int(figures['patterns'])} patterns "
             f"of ``{args.patterns}``. The generator fills every bit that a test leaves free with pseudo-random",
             f"values from its seed {seed}, in the loads and in the capture inputs.", "",
             "Toggle rates", "------------", "",
             "Shift is the mean number of output changes of a scan cell in a shift cycle, over every cell and",
             "every shift cycle of every load, the last unload included. Stream is the same count taken once",
             "along the bit stream of a chain (the unload of pattern i-1 followed by the load of pattern i).",
             "Load and unload are the rates along each part alone. An unknown expected bit counts as one half.",
             "Capture is the fraction of scan cells whose captured value differs from the loaded value, over",
             "the cells whose captured value is known.", ""]
    rows = []
    for group in ("partition", "top", "all"):
        rows.append([group] + [f"{figures[f'{group}_{key}']:.4f}" for key in RATE_KEYS])
    lines += table(["chains", "shift", "stream", "load", "unload", "unload X", "capture", "known"], rows)
    lines += ["",
              f"The busiest partition instance shifts at {figures['partition_worst_shift']:.4f} and captures at "
              f"{figures['partition_worst_capture']:.4f}. The capture inputs differ from their shift levels in "
              f"{figures['capture_inputs']:.4f} of the bits (``scan_en`` left out).", ""]
    load_us = figures["shift_cycles"] * figures["shift_period_ns"] * 1e-3
    lines += [f"A load lasts {int(figures['shift_cycles'])} shift cycles ({load_us:.0f} us), long enough for the grid "
              "to carry its mean as a steady",
              "current, so the busiest single load is held to the earlier run's rate as well as the mean.", ""]
    rows = [["partition", f"{figures['partition_worst_shift']:.4f}", f"{figures['partition_busiest_load']:.4f}"],
            ["top", f"{figures['top_shift']:.4f}", f"{figures['top_busiest_load']:.4f}"]]
    lines += table(["level", "mean of the busiest instance", "busiest load"], rows)
    lines += [""]
    if higher:
        lines += [f"The busiest loads shift above the {earlier} of the earlier test-mode run, although the mean stays",
                  "below it. The shift drop was therefore run again through the same flow, with every scan flop",
                  "at the rate of its level's busiest load and everything else as before, at "
                  f"{args.scale:g} times the power. The flow was also run at the earlier rate on the same",
                  "layouts, for the comparison:", ""]
        earlier_by_key = {(level, net): (power, percent) for mode, level, net, power, _, percent, _, _ in earlier_rows
                          if mode == "shift"}
        rows = []
        for mode, level, net, power, drop, percent, limit, verdict in shift_rows:
            if mode != "shift":
                continue
            before = earlier_by_key.get((level, net))
            if before is None:
                problems.append(f"no shift figure at the earlier rate for {level} {net}")
                continue
            rows.append([level, net, f"{before[0]:.2f}", f"{before[1]:.3f}", f"{power:.2f}", f"{drop:.2f}",
                         f"{percent:.3f}", f"{limit}", verdict])
        lines += table(["level", "net", f"at {earlier}: mW (x{args.scale:g})", "drop %",
                        f"busiest load: mW (x{args.scale:g})", "drop mV", "drop %", "limit %", "result"], rows)
        lines += ["", "MBIST was run again in both, unchanged by the rate, as the check reads both modes.", ""]
    else:
        lines += [f"No load shifts above the {earlier} of the earlier test-mode run, so its shift drop stands.", ""]

    lines += ["Capture power", "-------------", "",
              "The capture cycle at 20 ns, at the typical corner, with every scan flop's output changing at the",
              "measured capture rate of its level and the logic taking its activity from the flops. The top holds",
              "its four partitions at the partition's figure, which is taken at the rate of the busiest instance.",
              f"The drop is the static drop of the grid with every instance at {args.scale:g} times its power.", ""]
    rows = []
    for level, name, limit in LEVELS:
        result = captures[level]
        flops = result["activity"]["flops"]
        inputs = result["activity"]["inputs"]
        vdd, vss = result["drop"]["VDD"], result["drop"]["VSS"]
        rows.append([level, f"{flops[1]:.4f}", f"{inputs[1]:.4f}", f"{1e3 * result['internal']:.2f}",
                     f"{1e3 * result['switching']:.2f}", f"{1e3 * result['leakage']:.3f}",
                     f"{1e3 * result['partition']:.2f}", f"{1e3 * result['power']:.2f}",
                     f"{1e3 * args.scale * result['power']:.2f}", f"{vdd[1]:.3f} / {vss[1]:.3f}", f"{limit}"])
    lines += table(["level", "flops", "inputs", "internal mW", "switching mW", "leakage mW", "partitions mW",
                    "total mW", f"x{args.scale:g} mW", "drop VDD / VSS %", "shift limit %"], rows)
    lines += ["",
              "Held in the capture cycle: ``test_mode`` high, ``scan_en`` low, the resets high, every clock gate",
              "taken open. The fall of ``scan_en`` at the start of the cycle is not priced. ``tck`` is priced at its",
              "constrained 50 ns although the patterns hold it low. The macros' read data is taken to change in",
              "half of the cycles. The top's scan inputs are held still."]
    if problems:
        for problem in problems:
            print(f"power_report: FAIL {problem}")
        return 1
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
