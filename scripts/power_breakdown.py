import argparse
import collections
import json
import pathlib
import re
import sys

import power_netlist
import power_units
from power_netlist import NetlistError

TOP_CLOCKS = ["core_clk", "cfg_clk", "tck"]
PARTITION_CLOCKS = ["core_clk"]
SRAM_NAMES = {
    "RM_IHPSG13_1P_512x32_c2_bm_bist": "SRAM 1P 512x32",
    "RM_IHPSG13_2P_512x16_c2_bm_bist": "SRAM 2P 512x16",
}
GROUPS = ["clock network", "registers", "combinational"] + list(SRAM_NAMES)
TOLERANCE_MW = 1e-6


class Run:
    """One sign-off power run: its figures, activity and instance table."""

    def __init__(self, folder, test, level, instance=None):
        self.folder = pathlib.Path(folder)
        self.test = test
        self.level = level
        self.instance = instance
        self.name = f"{test}, {'top' if level == 'top' else instance}"
        report_path = self.folder / "report.json"
        if not report_path.is_file():
            raise NetlistError(f"{self.folder}: no report.json")
        report = json.loads(report_path.read_text())
        power = report["checks"].get("power")
        if not power or power.get("status") != "pass":
            raise NetlistError(f"{self.folder}: the power check did not pass ({power and power.get('status')})")
        self.figures = {key: value["value"] for key, value in power["figures"].items()}
        self.items = {item["name"]: item["text"] for item in power["items"]}
        self.notes = power.get("notes", [])
        self.power_mw = self.figures["power_mw"]
        self.workload_ns = self.figures["workload_ns"]
        self.inputs = report.get("inputs", {})

        command = (self.folder / "activity" / "run.log.cmd").read_text()
        if f"+test={test} " not in command + " ":
            raise NetlistError(f"{self.folder}: the activity run is not +test={test}: {command.strip()}")
        self.command = command.strip()
        if level == "partition":
            flat = (self.folder / "activity" / "flat.sv").read_text()
            if f'== "criffel_lrc_tb.dut.{instance}"' not in flat:
                raise NetlistError(f"{self.folder}: the activity is not taken at dut.{instance}")
        window = re.findall(r"\+so_(from|to)_ns=(\S+)", command)
        self.window = dict(window)

        script = (self.folder / "power" / "power.tcl").read_text()
        match = re.search(r"set ::so::libs \[list (.*)\]", script)
        if not match:
            raise NetlistError(f"{self.folder}: no Liberty list in power/power.tcl")
        self.libs = [path.strip('"') for path in match.group(1).split()]
        self.def_path = self.folder / "layout" / "final.def"
        self.activity = power_netlist.read_activity(self.folder / "activity" / "activity.tcl")
        self.instances = power_netlist.read_instances(self.folder / "power" / "instances.tsv")
        unannotated = (self.folder / "power" / "unannotated.txt").read_text().split()
        self.unannotated = len(unannotated)

    def layout_key(self):
        keys = [value for path, value in self.inputs.items() if path.endswith(".def")]
        if len(keys) != 1:
            raise NetlistError(f"{self.folder}: {len(keys)} DEF inputs in report.json")
        return keys[0]

    def partition_share_mw(self):
        """What the sign-off adds for each partition from the partition's own run, if anything."""
        for note in self.notes:
            match = re.search(r"each lrc_stripe counts with the ([0-9.]+) mW of its own run", note)
            if match:
                return float(match.group(1))
        return 0.0


class Level:
    """The final netlist of one level, read once for all its runs."""

    def __init__(self, run):
        self.level = run.level
        cells = {}
        self.energy = {}
        for path in run.libs:
            read = power_netlist.read_liberty(path, macro="sg13g2_stdcell" not in path)
            cells.update(read)
            for name in read:
                if name in SRAM_NAMES:
                    self.energy[name] = power_netlist.read_clock_energy(path, name)
        self.design = power_netlist.read_def(run.def_path)
        self.graph = power_netlist.Graph(self.design, cells)
        if self.graph.unknown_cells:
            raise NetlistError(f"{run.def_path}: cells without Liberty: {', '.join(self.graph.unknown_cells)}")
        roots = TOP_CLOCKS if self.level == "top" else PARTITION_CLOCKS
        self.tree, self.sinks, self.clock_as_data = power_netlist.clock_network(self.graph, roots)
        self.unit, self.how = power_units.assign(self.graph, self.level, self.tree)
        self.group = {instance: power_units.group(self.graph, instance, self.tree)
                      for instance in self.design.components}
        self.key = run.layout_key()

        self.gates = sorted(instance for instance, (role, _) in self.tree.items() if role == "gate")
        registers = [instance for instance in self.design.components
                     if self.graph.kind(instance) in ("flop", "latch")]
        clocked = {instance: gate for (instance, pin), (gate, _) in self.sinks.items()
                   if self.graph.kind(instance) in ("flop", "latch")}
        self.registers = {
            "flops": sorted(i for i in registers if self.graph.kind(i) == "flop"),
            "latches": sorted(i for i in registers if self.graph.kind(i) == "latch"),
        }
        self.register_gate = clocked
        self.unclocked = sorted(i for i in registers if i not in clocked)
        self.macros = sorted(instance for instance in self.design.components
                             if self.graph.kind(instance) == "macro"
                             and self.design.components[instance] in SRAM_NAMES)


def mw(watts):
    return watts * 1e3


def analyse(level, run):
    missing = sorted(set(run.instances) - set(level.design.components))
    absent = sorted(set(level.design.components) - set(run.instances))
    if missing or absent:
        raise NetlistError(f"{run.folder}: {len(missing)} instances not in the DEF ({missing[:3]}), "
                           f"{len(absent)} DEF components without power ({absent[:3]})")
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0.0, 0.0])
    register_power = {"gated": 0.0, "free": 0.0}
    total = 0.0
    for instance, power in run.instances.items():
        group = level.group[instance]
        if group == "lrc_stripe":
            if power.total != 0.0:
                raise NetlistError(f"{run.folder}: {instance} has power of its own in the table")
            continue
        if group not in GROUPS:
            raise NetlistError(f"{run.folder}: {instance} falls in no group ({group})")
        entry = groups[group]
        entry[0] += mw(power.internal)
        entry[1] += mw(power.switching)
        entry[2] += mw(power.leakage)
        unit = units[level.unit[instance]]
        unit[0] += mw(power.internal + power.switching)
        unit[1] += mw(power.leakage)
        if group == "registers":
            register_power["gated" if level.register_gate.get(instance) else "free"] += mw(power.total)
        total += mw(power.total)

    partitions = run.partition_share_mw() * 4 if run.level == "top" else 0.0
    if abs(total + partitions - run.power_mw) > max(TOLERANCE_MW, 1e-9 * run.power_mw):
        raise NetlistError(f"{run.folder}: instances add up to {total:.6f} mW and partitions to {partitions:.6f} mW, "
                           f"the check gives {run.power_mw:.6f} mW")

    gates = {}
    for gate in level.gates:
        clock = run.activity.get(f"{gate}.CLK")
        gated = run.activity.get(f"{gate}.GCLK")
        enable = run.activity.get(f"{gate}.GATE")
        if clock is None or gated is None or enable is None:
            raise NetlistError(f"{run.folder}: no activity on the pins of {gate}")
        gates[gate] = {"pulses": gated[0] / clock[0] if clock[0] else 0.0, "enable_duty": enable[1]}

    macros = {}
    for macro in level.macros:
        ports = ["A_MEN", "B_MEN"] if "2P" in level.design.components[macro] else ["A_MEN"]
        duties = {}
        for port in ports:
            value = run.activity.get(f"{macro}.{port}")
            if value is None:
                raise NetlistError(f"{run.folder}: no activity on {macro}.{port}")
            duties[port] = value[1]
        duties["internal_mw"] = mw(run.instances[macro].internal)
        held = {}
        for pin in ("A_WEN", "A_REN", "B_WEN", "B_REN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN",
                    "B_BIST_MEN", "B_BIST_WEN", "B_BIST_REN"):
            value = run.activity.get(f"{macro}.{pin}")
            if value is not None and value[0] == 0.0:
                held[pin] = round(value[1])
        duties["held"] = held
        macros[macro] = duties

    return {"groups": dict(groups), "units": dict(units), "total": total, "partitions": partitions,
            "window_ns": run.workload_ns,
            "registers": register_power, "gates": gates, "macros": macros}


def read_monitor(path, window):
    """Counts of the simulation monitor, by stripe and macro."""
    text = pathlib.Path(path).read_text()
    lines = [line for line in text.splitlines() if line.startswith("POWER_MONITOR ")]
    if "BENCH PASS" not in text.splitlines() or "BENCH FAIL" in text:
        raise NetlistError(f"{path}: the monitor's run did not pass")
    counts = {}
    for line in lines:
        fields = dict(item.split("=", 1) for item in line.split()[1:] if "=" in item)
        stripe = re.search(r"\.(u_stripe\d)\.", fields["instance"])
        if not stripe:
            raise NetlistError(f"{path}: unread instance in {line}")
        if "macro" in fields:
            counts[(stripe.group(1), fields["macro"])] = {key: int(value) for key, value in fields.items()
                                                          if key not in ("instance", "macro")}
        else:
            numbers = re.findall(r"(cl|cr|ml|mr)=(\d+)", line)
            ports = dict(numbers[:4])
            pins = dict(numbers[4:])
            if ports != pins:
                raise NetlistError(f"{path}: solver reads and macro reads differ in {stripe.group(1)}: {line}")
    if len(counts) != 24:
        raise NetlistError(f"{path}: {len(counts)} macros counted, 24 expected")
    cycles = {value["cycles"] for value in counts.values()}
    if len(cycles) != 1:
        raise NetlistError(f"{path}: stripes counted different cycles {sorted(cycles)}")
    if window:
        expected = (window[1] - window[0]) / 8.0
        if abs(cycles.pop() - expected) > 1:
            raise NetlistError(f"{path}: {cycles} cycles counted in a window of {expected:.0f}")
    return counts


def sram_energy(energy, cell, counts, held):
    """Clock-pin energy in pJ over the window, from the cycles in each pin state.

    Pins that the run holds still take their level from the activity; the
    enables come from the monitor's counts.
    """
    cycles = counts["cycles"]
    total = 0.0
    bist = {pin: value for pin, value in held.items() if "BIST" in pin}
    if len(bist) != (6 if "2P" in cell else 3):
        raise NetlistError(f"{cell}: BIST pins not held still in the run ({sorted(bist)})")
    if "2P" in cell:
        for pin, level in (("A_WEN", 0), ("A_REN", 1), ("B_WEN", 1), ("B_REN", 0)):
            if held.get(pin) != level:
                raise NetlistError(f"{cell}: {pin} is not held at {level}")
        states = [({"A_MEN": 1, "A_WEN": 0, "A_REN": 1}, counts["enable"]),
                  ({"A_MEN": 0, "A_WEN": 0, "A_REN": 1}, cycles - counts["enable"]),
                  ({"B_MEN": 1, "B_WEN": 1, "B_REN": 0}, counts["write_enable"]),
                  ({"B_MEN": 0, "B_WEN": 1, "B_REN": 0}, cycles - counts["write_enable"])]
    else:
        states = [({"A_MEN": 1, "A_WEN": 1, "A_REN": 0}, counts["writes"]),
                  ({"A_MEN": 1, "A_WEN": 0, "A_REN": 1}, counts["reads"]),
                  ({"A_MEN": 0, "A_WEN": 1, "A_REN": 0}, counts["idle_wen"]),
                  ({"A_MEN": 0, "A_WEN": 0, "A_REN": 1}, cycles - counts["enable"] - counts["idle_wen"])]
    for state, number in states:
        port = next(iter(state))[0]
        table = energy[f"{port}_CLK"]
        total += number * power_netlist.energy(table, state)
    for pin, table in energy.items():
        if "BIST" in pin:
            total += cycles * power_netlist.energy(table, bist)
    return total


def rst_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                         for i, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description="power by group, unit, macro and clock gate from sign-off power runs")
    parser.add_argument("--runs", required=True, help="folder with TEST/criffel_lrc and TEST/lrc_stripe_INSTANCE runs")
    parser.add_argument("--tests", nargs="+", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--monitor", required=True, help="folder with the monitor's TEST.log")
    parser.add_argument("--own", help="the partition's own sign-off power run, for the sign-off's chip figure")
    parser.add_argument("--out", required=True)
    parser.add_argument("--base", help="figures.json of an earlier breakdown, to set beside this one")
    parser.add_argument("--goal", action="append", default=[], metavar="TEST=MW",
                        help="the chip's power goal for a test; the run fails when a figure is over it")
    args = parser.parse_args()
    goals = {}
    for entry in args.goal:
        test, _, value = entry.partition("=")
        if test not in args.tests or not re.fullmatch(r"[0-9]+(\.[0-9]+)?", value):
            parser.error(f"--goal {entry}: give TEST=MW for one of {', '.join(args.tests)}")
        goals[test] = float(value)
    base = None
    if args.base:
        base = json.loads(pathlib.Path(args.base).read_text())
        missing = [test for test in args.tests if test not in base.get("chip", {})]
        if missing:
            raise NetlistError(f"{args.base}: no chip figure for {', '.join(missing)}")

    runs = pathlib.Path(args.runs)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    levels = {}
    results = {}
    records = []
    for test in args.tests:
        entries = [("top", None, runs / test / "criffel_lrc")]
        entries += [("partition", instance, runs / test / f"lrc_stripe_{instance}") for instance in args.instances]
        for level_name, instance, folder in entries:
            run = Run(folder, test, level_name, instance)
            if level_name not in levels:
                levels[level_name] = Level(run)
            level = levels[level_name]
            if run.layout_key() != level.key:
                raise NetlistError(f"{folder}: another layout than the first {level_name} run")
            if run.unannotated:
                raise NetlistError(f"{folder}: {run.unannotated} pins without activity")
            results[(test, level_name, instance)] = analyse(level, run)
            records.append(run)
            print(f"power_breakdown: {run.name}: {run.power_mw:.3f} mW, {run.items.get('annotated')}")

    monitor = {}
    for test in args.tests:
        top = next(run for run in records if run.test == test and run.level == "top")
        window = (float(top.window["from"]), float(top.window["to"])) if "from" in top.window else None
        monitor[test] = read_monitor(pathlib.Path(args.monitor) / f"{test}.log", window)

    own = None
    if args.own:
        own = Run(args.own, "workload", "own")
        if own.layout_key() != levels["partition"].key:
            raise NetlistError(f"{args.own}: another partition layout than the breakdown's")

    figures = write_tables(args, levels, results, records, monitor, out, own, base)
    missed = []
    for test, goal in goals.items():
        value = figures["chip"][test]["chip"]
        verdict = "met" if value <= goal else "MISSED"
        print(f"power_breakdown: goal {test}: chip {value:.3f} mW, at most {goal:.1f} mW: {verdict}")
        if value > goal:
            missed.append(test)
    if missed:
        sys.exit(f"power_breakdown: chip power over its goal in {', '.join(missed)}")


def write_tables(args, levels, results, records, monitor, out, own, base=None):
    tests = args.tests
    instances = args.instances
    top = levels["top"]
    partition = levels["partition"]
    text = []
    figures = {"generator": "scripts/power_breakdown.py, run by make power-breakdown",
               "chip": {}, "groups": {}, "units": {}, "roles": {}, "gates": {}, "register_power": {}}

    # runs
    rows = []
    for run in records:
        window = f"{run.window.get('from', '0')} to {run.window.get('to', 'end')}"
        rows.append([run.name, f"{run.power_mw:.3f}", f"{run.workload_ns:.1f}", window])
    if own is not None:
        rows.append(["workload, partition bench", f"{own.power_mw:.3f}", f"{own.workload_ns:.1f}", "0 to end"])
    text.append(("runs", rst_table(["run", "mW", "run ns", "window ns"], rows)))

    # the chip: the sign-off's sum against the one measured here
    rows = []
    for test in tests:
        top_own = results[(test, "top", None)]["total"]
        stripes = sum(results[(test, "partition", i)]["total"] for i in instances)
        row = [test, f"{top_own:.3f}", f"{stripes:.3f}", f"{top_own + stripes:.3f}"]
        figures["chip"][test] = {"top": top_own, "partitions": stripes, "chip": top_own + stripes}
        row.append(f"{top_own + 4 * own.power_mw:.3f}" if own is not None and test == "workload" else "-")
        rows.append(row)
    text.append(("chip", rst_table(["run", "top mW", "partitions mW", "chip mW", "sign-off's sum mW"], rows)))

    # groups, the chip and each level
    def level_groups(test, level_name):
        parts = [(test, "top", None)] if level_name == "top" else [(test, "partition", i) for i in instances]
        sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
        for key in parts:
            for group, values in results[key]["groups"].items():
                for i in range(3):
                    sums[group][i] += values[i]
        return sums

    def group_rows(getter):
        rows = []
        totals = {}
        for test in tests:
            sums = getter(test)
            totals[test] = sum(sum(values) for values in sums.values())
        for group in GROUPS:
            row = [SRAM_NAMES.get(group, group)]
            for test in tests:
                sums = getter(test)
                dynamic = sums[group][0] + sums[group][1] if group in sums else 0.0
                row += [f"{dynamic:.3f}", share(dynamic, totals[test])]
            rows.append(row)
        row = ["leakage, all cells"]
        for test in tests:
            leakage = sum(values[2] for values in getter(test).values())
            row += [f"{leakage:.4f}", share(leakage, totals[test])]
        rows.append(row)
        rows.append(["total"] + sum(([f"{totals[test]:.3f}", "100.0"] for test in tests), []))
        return rows

    header = ["group"] + sum(([f"{test} mW", "%"] for test in tests), [])

    def chip(test):
        sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
        for level_name in ("top", "partition"):
            for group, values in level_groups(test, level_name).items():
                for i in range(3):
                    sums[group][i] += values[i]
        return sums

    for level_name, getter in (("chip", chip), ("top", lambda test: level_groups(test, "top")),
                               ("partition", lambda test: level_groups(test, "partition"))):
        figures["groups"][level_name] = {
            test: {**{group: values[0] + values[1] for group, values in getter(test).items()},
                   "leakage": sum(values[2] for values in getter(test).values())} for test in tests}
    text.append(("groups, chip", rst_table(header, group_rows(chip))))
    text.append(("groups, top", rst_table(header, group_rows(lambda test: level_groups(test, "top")))))
    text.append(("groups, partitions", rst_table(header, group_rows(lambda test: level_groups(test, "partition")))))

    # units
    def unit_rows(level_name):
        names = power_units.unit_names(level_name)
        if level_name == "top":
            names = [name for name in names if name != "partitions"]
        parts = {test: [(test, "top", None)] if level_name == "top" else [(test, "partition", i) for i in instances]
                 for test in tests}
        rows = []
        totals = {test: sum(results[key]["total"] for key in parts[test]) for test in tests}
        for name in names:
            row = [name]
            for test in tests:
                value = sum(sum(results[key]["units"].get(name, [0.0, 0.0])) for key in parts[test])
                row += [f"{value:.3f}", share(value, totals[test])]
            rows.append(row)
        for test in tests:
            listed = sum(sum(sum(results[key]["units"].get(name, [0.0, 0.0])) for key in parts[test]) for name in names)
            if abs(listed - totals[test]) > TOLERANCE_MW:
                raise NetlistError(f"{level_name} units of {test} add up to {listed:.6f} mW of {totals[test]:.6f}")
        rows.append(["total"] + sum(([f"{totals[test]:.3f}", "100.0"] for test in tests), []))
        figures["units"][level_name] = {
            test: {name: sum(sum(results[key]["units"].get(name, [0.0, 0.0])) for key in parts[test]) for name in names}
            for test in tests}
        return rows

    unit_header = ["unit"] + sum(([f"{test} mW", "%"] for test in tests), [])
    text.append(("units, top", rst_table(unit_header, unit_rows("top"))))
    text.append(("units, partitions", rst_table(unit_header, unit_rows("partition"))))

    rows = []
    for level_name, level in (("top", top), ("partition", partition)):
        counts = collections.Counter(level.how.values())
        for way in ("name", "clock tree", "loads", "drivers", "shared", "physical", "unconnected"):
            rows.append([level_name, way, str(counts.get(way, 0))])
    text.append(("unit assignment", rst_table(["level", "assigned by", "instances"], rows)))

    # stripes
    rows = []
    for instance in instances:
        rows.append([instance] + [f"{results[(test, 'partition', instance)]['total']:.3f}" for test in tests])
    text.append(("stripes", rst_table(["instance"] + [f"{test} mW" for test in tests], rows)))

    # macros
    # The monitor counts enabled cycles in the same window as the activity's
    # duty, so the two must agree; a difference means another run or window.
    rows = []
    for instance in instances:
        for macro in partition.macros:
            stripe_macro = macro.rsplit(".u_macro", 1)[0]
            cells = [f"{instance}.{stripe_macro}"]
            for test in tests:
                duty = results[(test, "partition", instance)]["macros"][macro]
                counts = monitor[test][(instance, stripe_macro)]
                cycles = counts["cycles"]
                pairs = [("A_MEN", "enable")] + ([("B_MEN", "write_enable")] if "B_MEN" in duty else [])
                for port, count in pairs:
                    if abs(duty[port] - counts[count] / cycles) > 0.002:
                        raise NetlistError(f"{test}, {instance}.{stripe_macro}.{port}: duty {duty[port]:.4f} "
                                           f"in the activity, {counts[count] / cycles:.4f} counted")
                cells.append(" / ".join(f"{duty[port]:.3f}" for port, _ in pairs))
                reads = counts["reads"]
                cells.append(f"{counts['used'] / reads:.3f}" if reads else "-")
            rows.append(cells)
    header = ["macro"] + sum(([f"{test} duty", "used"] for test in tests), [])
    text.append(("macros", rst_table(header, rows)))

    # the same by role, over the four stripes
    roles = [("left banks", "u_cand_banks.u_left_bank", "A_MEN", "enable"),
             ("right banks", "u_cand_banks.u_right_bank", "A_MEN", "enable"),
             ("left map, read port", "u_left_map", "A_MEN", "enable"),
             ("left map, write port", "u_left_map", "B_MEN", "write_enable"),
             ("right map, read port", "u_right_map", "A_MEN", "enable"),
             ("right map, write port", "u_right_map", "B_MEN", "write_enable")]
    rows = []
    for role, prefix, port, count in roles:
        row = [role]
        for test in tests:
            duties = []
            used = reads = enabled = 0
            for instance in instances:
                for macro in partition.macros:
                    stripe_macro = macro.rsplit(".u_macro", 1)[0]
                    if not stripe_macro.startswith(prefix):
                        continue
                    duties.append(results[(test, "partition", instance)]["macros"][macro][port])
                    counts = monitor[test][(instance, stripe_macro)]
                    if count == "enable":
                        used += counts["used"]
                        reads += counts["reads"]
                        enabled += counts["enable"]
            figures["roles"].setdefault(role, {})[test] = {
                "duty_min": min(duties), "duty_max": max(duties),
                "used_of_reads": used / reads if reads else None,
                "used_of_accesses": used / enabled if enabled else None}
            row.append(f"{min(duties):.3f} to {max(duties):.3f}" if max(duties) - min(duties) >= 0.0005
                       else f"{duties[0]:.3f}")
            row.append(f"{used / reads:.3f}" if reads else "-")
            row.append(f"{used / enabled:.3f}" if enabled else "-")
        rows.append(row)
    header = ["macro port"] + sum(([f"{test} duty", "of reads", "of accesses"] for test in tests), [])
    text.append(("macros by role", rst_table(header, rows)))

    # SRAM clock energy: the power check's figure against the monitor's access counts
    rows = []
    for cell, label in SRAM_NAMES.items():
        row = [label]
        for test in tests:
            checked = 0.0
            counted = 0.0
            for instance in instances:
                result = results[(test, "partition", instance)]
                for macro in partition.macros:
                    if partition.design.components[macro] != cell:
                        continue
                    checked += result["macros"][macro]["internal_mw"]
                    counts = monitor[test][(instance, macro.rsplit(".u_macro", 1)[0])]
                    counted += sram_energy(partition.energy[cell], cell, counts,
                                           result["macros"][macro]["held"]) / result["window_ns"]
            row += [f"{checked:.3f}", f"{counted:.3f}"]
        rows.append(row)
    text.append(("SRAM energy", rst_table(["macro"] + sum(([f"{test} check mW", "counted mW"] for test in tests), []),
                                          rows)))

    # clock gates
    flops = partition.registers["flops"]
    latches = partition.registers["latches"]
    gated_flops = sum(1 for f in flops if partition.register_gate.get(f))
    gated_latches = sum(1 for f in latches if partition.register_gate.get(f))
    top_gated = sum(1 for f in top.registers["flops"] if top.register_gate.get(f))
    rows = [
        ["partition flops", str(len(flops)), str(gated_flops), share(gated_flops, len(flops)),
         str(sum(1 for f in partition.unclocked if f in flops))],
        ["partition lockup latches", str(len(latches)), str(gated_latches), share(gated_latches, len(latches)),
         str(sum(1 for f in partition.unclocked if f in latches))],
        ["top flops", str(len(top.registers["flops"])), str(top_gated), share(top_gated, len(top.registers["flops"])),
         str(sum(1 for f in top.unclocked if f in top.registers["flops"]))],
    ]
    text.append(("registers behind gates", rst_table(["registers", "all", "behind a gate", "%", "no clock"], rows)))

    # The mean enable is the share of the clock's pulses that pass a gate, over
    # the partition instances' runs at the partition.
    rows = []
    for level_name, level in (("top", top), ("partition", partition)):
        keys = [None] if level_name == "top" else instances
        behind = collections.Counter(level.register_gate.values())
        for gate in level.gates:
            name = re.sub(r"\.u_icg$", "", gate)
            row = [level_name, name, str(behind.get(gate, 0))]
            entry = figures["gates"].setdefault(level_name, {}).setdefault(name, {"registers": behind.get(gate, 0)})
            for test in tests:
                pulses = [results[(test, level_name, key)]["gates"][gate]["pulses"] for key in keys]
                entry[test] = sum(pulses) / len(pulses)
                row.append(f"{entry[test]:.3f}")
            rows.append(row)
    text.append(("clock gates", rst_table(["level", "gate", "registers"] + [f"{test} enable" for test in tests], rows)))

    rows = []
    for level_name in ("top", "partition"):
        keys = [None] if level_name == "top" else instances
        for test in tests:
            gated = sum(results[(test, level_name, key)]["registers"]["gated"] for key in keys)
            free = sum(results[(test, level_name, key)]["registers"]["free"] for key in keys)
            figures["register_power"].setdefault(level_name, {})[test] = {"gated": gated, "free": free}
            rows.append([level_name, test, f"{gated:.3f}", f"{free:.3f}", share(gated, gated + free)])
    text.append(("register power behind gates",
                 rst_table(["level", "run", "behind a gate mW", "ungated mW", "%"], rows)))

    rows = [[level_name, str(len(level.clock_as_data))] for level_name, level in (("top", top), ("partition", partition))]
    text.append(("clock pins as data", rst_table(["level", "pins"], rows)))

    if base is not None:
        text += comparison(base, figures, tests)

    body = "".join(f"{title}\n\n{table}\n" for title, table in text)
    (out / "tables.rst").write_text(body)
    summary = {f"{test}|{level}|{instance or ''}": value for (test, level, instance), value in results.items()}
    (out / "results.json").write_text(json.dumps(summary, indent=1, sort_keys=True) + "\n")
    (out / "figures.json").write_text(json.dumps(figures, indent=1, sort_keys=True) + "\n")
    print(f"power_breakdown: tables in {out / 'tables.rst'}")
    return figures


def comparison(base, figures, tests):
    """Tables of an earlier breakdown's figures beside this one's."""
    def pair(old, new, digits=3):
        text = lambda value: "-" if value is None else f"{value:.{digits}f}"
        return [text(old), text(new)]

    text = []
    rows = []
    for test in tests:
        old = base["chip"][test]
        new = figures["chip"][test]
        for part in ("top", "partitions", "chip"):
            rows.append([test, part] + pair(old[part], new[part]) + [f"{new[part] - old[part]:+.3f}"])
    text.append(("against the base, chip", rst_table(["run", "part", "base mW", "mW", "change mW"], rows)))

    for level_name in ("chip", "top", "partition"):
        old_level = base["groups"][level_name]
        new_level = figures["groups"][level_name]
        names = sorted(set().union(*(old_level[test] for test in tests), *(new_level[test] for test in tests)),
                       key=lambda name: (GROUPS + ["leakage"]).index(name) if name in GROUPS + ["leakage"] else 99)
        rows = [[SRAM_NAMES.get(name, name)] + sum((pair(old_level[test].get(name), new_level[test].get(name))
                                                   for test in tests), []) for name in names]
        header = ["group"] + sum(([f"{test} base", "mW"] for test in tests), [])
        text.append((f"against the base, groups, {level_name}", rst_table(header, rows)))

    for level_name in ("top", "partition"):
        old_level = base["units"][level_name]
        new_level = figures["units"][level_name]
        names = list(new_level[tests[0]]) + [name for name in old_level[tests[0]] if name not in new_level[tests[0]]]
        rows = [[name] + sum((pair(old_level[test].get(name), new_level[test].get(name)) for test in tests), [])
                for name in names]
        header = ["unit"] + sum(([f"{test} base", "mW"] for test in tests), [])
        text.append((f"against the base, units, {level_name}", rst_table(header, rows)))

    rows = []
    for role, by_test in figures["roles"].items():
        for test in tests:
            old = base["roles"].get(role, {}).get(test, {})
            new = by_test[test]
            rows.append([role, test, f"{old.get('duty_min', 0):.3f} to {old.get('duty_max', 0):.3f}",
                         f"{new['duty_min']:.3f} to {new['duty_max']:.3f}"]
                        + pair(old.get("used_of_reads"), new["used_of_reads"])
                        + pair(old.get("used_of_accesses"), new["used_of_accesses"]))
    text.append(("against the base, macro ports",
                 rst_table(["macro port", "run", "base duty", "duty", "base used of reads", "used of reads",
                            "base used of accesses", "used of accesses"], rows)))

    rows = []
    for level_name in ("top", "partition"):
        for test in tests:
            old = base["register_power"].get(level_name, {}).get(test, {})
            new = figures["register_power"][level_name][test]
            rows.append([level_name, test] + pair(old.get("gated"), new["gated"]) + pair(old.get("free"), new["free"]))
    text.append(("against the base, register power",
                 rst_table(["level", "run", "base gated mW", "gated mW", "base ungated mW", "ungated mW"], rows)))
    return text


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError, KeyError) as error:
        sys.exit(f"power_breakdown: {error}")
