#!/usr/bin/env python3
"""Write the scan test patterns of criffel_lrc in STIL (IEEE 1450-1999)."""

import argparse
import csv
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timing  # noqa: E402

DESIGN = "criffel_lrc"
CLOCKS = ("core_clk", "cfg_clk", "tck")
PULSED = ("core_clk", "cfg_clk")
RESETS = tuple(timing.RESETS)
SETUP_CYCLES = int(timing.SETUP_CYCLES)
SETTLE_CYCLES = int(timing.SETTLE_CYCLES)
EDGES = ("period", "inputs", "strobe", "rise", "fall")
EXPECT = str.maketrans("01X", "LHX")


class FormatError(Exception):
    pass


# patterns file

class Patterns:
    """The header of a patterns file, with its patterns read one at a time."""

    def __init__(self, path):
        self.path = path
        self.handle = open(path)
        self.line_number = 0
        self.pending = None
        self.chains = {}
        self.read_header()

    def fail(self, message):
        raise FormatError(f"{self.path}:{self.line_number}: {message}")

    def next_line(self):
        if self.pending is not None:
            line, self.pending = self.pending, None
            return line
        for raw in self.handle:
            self.line_number += 1
            line = raw.strip()
            if line and not line.startswith("#"):
                return line.split()
        return None

    def words(self, key, count=None):
        line = self.next_line()
        if line is None:
            self.fail(f"file ends before '{key}'")
        if line[0] != key or (count is not None and len(line) != count):
            self.fail(f"expected '{key}', found '{' '.join(line)[:80]}'")
        return line

    def integer(self, text):
        if not re.fullmatch(r"\d+", text):
            self.fail(f"'{text[:40]}' is not a count")
        return int(text)

    def bits(self, text, width, allowed):
        if len(text) != width:
            self.fail(f"{len(text)} bits where {width} are expected")
        if text.strip(allowed):
            self.fail(f"a bit other than {', '.join(allowed)}")
        return text

    def read_header(self):
        version = self.words("patterns", 2)[1]
        if version != "1":
            self.fail(f"format version {version}, expected 1")
        self.shift_cycles = self.integer(self.words("shift_cycles", 2)[1])
        self.shift_period = float(self.words("shift_period_ns", 2)[1])
        self.capture_period = float(self.words("capture_period_ns", 2)[1])
        line = self.words("inputs")
        self.inputs = line[2:]
        if self.integer(line[1]) != len(self.inputs):
            self.fail(f"inputs: count {line[1]} against {len(self.inputs)} names")
        self.shift_inputs = self.bits(self.words("shift_inputs", 2)[1], len(self.inputs), "01")
        line = self.words("outputs")
        self.outputs = line[2:]
        if self.integer(line[1]) != len(self.outputs):
            self.fail(f"outputs: count {line[1]} against {len(self.outputs)} names")
        while True:
            line = self.next_line()
            if line is None or line[0] != "chain":
                self.pending = line
                break
            if len(line) != 3:
                self.fail("chain line needs a number and a length")
            chain, length = self.integer(line[1]), self.integer(line[2])
            if chain in self.chains:
                self.fail(f"chain {chain} given twice")
            if not 0 < length <= self.shift_cycles:
                self.fail(f"chain {chain}: length {length} outside 1..{self.shift_cycles}")
            self.chains[chain] = length
        if sorted(self.chains) != list(range(len(self.chains))) or not self.chains:
            self.fail("chains are not numbered 0, 1, ... from 0")
        if max(self.chains.values()) != self.shift_cycles:
            self.fail(f"shift_cycles {self.shift_cycles} is not the longest chain, {max(self.chains.values())}")

        # the generator's own chain cells, from scan input to scan output
        self.cells = {}
        while True:
            line = self.next_line()
            if line is None or line[0] != "cells":
                self.pending = line
                break
            chain = self.integer(line[1]) if len(line) > 1 else -1
            if chain not in self.chains or chain in self.cells:
                self.fail(f"cells of chain {chain} unknown or given twice")
            if len(line) - 2 != self.chains[chain]:
                self.fail(f"cells of chain {chain}: {len(line) - 2} names for {self.chains[chain]} flops")
            self.cells[chain] = line[2:]
        if self.cells and sorted(self.cells) != sorted(self.chains):
            self.fail("cells lines for only some chains")

    def scan_lines(self, key, allowed):
        data = {}
        for chain in self.chains:
            line = self.words(key, 3)
            if self.integer(line[1]) != chain:
                self.fail(f"{key} of chain {line[1]} where chain {chain} is expected")
            data[chain] = self.bits(line[2], self.shift_cycles, allowed)
        return data

    def __iter__(self):
        index = 0
        while True:
            line = self.next_line()
            if line is None:
                return
            if line[0] != "pattern" or len(line) != 2 or self.integer(line[1]) != index:
                self.fail(f"expected 'pattern {index}', found '{' '.join(line)[:80]}'")
            pattern = {"index": index}
            pattern["si"] = self.scan_lines("si", "01")
            pattern["pi"] = self.bits(self.words("pi", 2)[1], len(self.inputs), "01")
            pattern["po"] = self.bits(self.words("po", 2)[1], len(self.outputs), "01X")
            pattern["so"] = self.scan_lines("so", "01X")
            self.words("end", 1)
            yield pattern
            index += 1


# ports and scan cells

def netlist_ports(path, module):
    text = Path(path).read_text(errors="replace")
    start = re.search(rf"^\s*module\s+{re.escape(module)}\s*\(([^)]*)\)\s*;", text, re.M)
    if not start:
        raise FormatError(f"{path}: no module {module}")
    order = [name.strip() for name in start.group(1).split(",")]
    declared = {}
    for statement in text[start.end():].split(";"):
        match = re.match(r"\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if not match:
            break
        direction, _, msb, lsb, names = match.groups()
        if direction == "wire":
            continue
        for name in names.split(","):
            bits = [name.strip()]
            if msb is not None:
                low, high = sorted((int(msb), int(lsb)))
                bits = [f"{name.strip()}[{bit}]" for bit in range(low, high + 1)]
            declared[name.strip()] = (direction, bits)
    missing = [name for name in order if name not in declared]
    if missing:
        raise FormatError(f"{path}: no direction for port {', '.join(missing)}")
    ports = []
    for name in order:
        direction, bits = declared[name]
        if direction == "inout":
            raise FormatError(f"{path}: inout port {name}")
        ports += [(bit, "In" if direction == "input" else "Out") for bit in bits]
    return ports


def scan_cells(path):
    chains = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        needed = {"chain", "order", "bit", "kind", "cell", "clock"}
        if not needed <= set(rows.fieldnames or []):
            raise FormatError(f"{path}: columns {', '.join(sorted(needed))} are needed")
        for count, row in enumerate(rows, 2):
            chain = chains.setdefault(int(row["chain"]), {"flops": [], "lockups": [], "clocks": []})
            if row["kind"] == "flop":
                if int(row["bit"]) != len(chain["flops"]) + 1:
                    raise FormatError(f"{path}:{count}: bit {row['bit']} out of order")
                chain["flops"].append(row["cell"])
                if row["clock"] not in chain["clocks"]:
                    chain["clocks"].append(row["clock"])
            elif row["kind"] == "lockup":
                chain["lockups"].append((len(chain["flops"]), row["cell"]))
            else:
                raise FormatError(f"{path}:{count}: unknown kind '{row['kind']}'")
    return chains


def scan_ports(path):
    ports = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            ports[int(row["chain"])] = (row["scan_in"], row["scan_out"], int(row["length"]))
    return ports


def edges(name):
    table = getattr(timing, name)
    missing = [edge for edge in EDGES if not hasattr(table, edge)]
    if missing:
        raise FormatError(f"timing table {name} lacks {', '.join(missing)}")
    values = [float(getattr(table, edge)) for edge in EDGES]
    period, inputs, strobe, rise, fall = values
    if not 0 <= inputs < strobe < rise < fall < period:
        raise FormatError(f"timing table {name}: edges {values} are out of order")
    return dict(zip(EDGES, values))


# writing

def quoted(name):
    if '"' in name:
        raise FormatError(f"name {name} holds a quote")
    return f'"{name}"'


def group(names, per_line=6):
    lines = []
    for start in range(0, len(names), per_line):
        lines.append(" + ".join(quoted(name) for name in names[start:start + per_line]))
    return "'" + " +\n        ".join(lines) + "'"


def ns(value):
    return f"'{value:g}ns'"


def waveform_table(name, edge, scan_ins, scan_outs):
    strobe, rise, fall = ns(edge["strobe"]), ns(edge["rise"]), ns(edge["fall"])
    compare = f"{{ '0ns' X; {strobe} l/h/X; {rise} X; }}"
    return [
        f'    WaveformTable "{name}" {{',
        f"        Period {ns(edge['period'])};",
        "        Waveforms {",
        f"            \"inputs\" {{ 01 {{ {ns(edge['inputs'])} D/U; }} }}",
        f"            \"{scan_ins}\" {{ 01 {{ {ns(edge['inputs'])} D/U; }} }}",
        f"            \"clocks\" {{ 0P {{ '0ns' D; {rise} D/U; {fall} D; }} }}",
        f"            \"outputs\" {{ LHX {compare} }}",
        f"            \"{scan_outs}\" {{ LHX {compare} }}",
        "        }",
        "    }",
    ]


def write_stil(patterns, ports, cells, scan_port_names, output, source):
    shift, capture = edges("SHIFT"), edges("CAPTURE")
    if (shift["period"], capture["period"]) != (patterns.shift_period, patterns.capture_period):
        raise FormatError(f"periods {patterns.shift_period:g}/{patterns.capture_period:g} ns in {patterns.path} "
                          f"against {shift['period']:g}/{capture['period']:g} ns in the timing table")

    port_names = [name for name, _ in ports]
    directions = dict(ports)
    chain_numbers = sorted(patterns.chains)
    scan_ins = [f"scan_in[{chain}]" for chain in chain_numbers]
    scan_outs = [f"scan_out[{chain}]" for chain in chain_numbers]
    expected_inputs = [name for name in port_names if directions[name] == "In" and name not in CLOCKS
                       and name not in scan_ins]
    expected_outputs = [name for name in port_names if directions[name] == "Out" and name not in scan_outs]
    if sorted(patterns.inputs) != sorted(expected_inputs):
        raise FormatError(f"inputs of {patterns.path} are not the netlist's: "
                          f"{sorted(set(patterns.inputs) ^ set(expected_inputs))[:8]}")
    if sorted(patterns.outputs) != sorted(expected_outputs):
        raise FormatError(f"outputs of {patterns.path} are not the netlist's: "
                          f"{sorted(set(patterns.outputs) ^ set(expected_outputs))[:8]}")
    for name in [*CLOCKS, *scan_ins, *scan_outs]:
        if name not in directions:
            raise FormatError(f"netlist has no port {name}")

    # protocol levels
    position = {name: index for index, name in enumerate(patterns.inputs)}
    for name, level in [("test_mode", "1"), ("scan_en", "1")] + [(reset, "1") for reset in RESETS]:
        if name not in position or patterns.shift_inputs[position[name]] != level:
            raise FormatError(f"shift_inputs do not hold {name} at {level}")
    setup = list(patterns.shift_inputs)
    for reset in RESETS:
        setup[position[reset]] = "0"
    setup = "".join(setup)

    if sorted(cells) != chain_numbers:
        raise FormatError(f"scan cells list chains {sorted(cells)[:3]}... against {len(chain_numbers)} in the patterns")
    for chain in chain_numbers:
        length = len(cells[chain]["flops"])
        if length != patterns.chains[chain]:
            raise FormatError(f"chain {chain}: {length} flops in the scan cells, {patterns.chains[chain]} in the patterns")
        if patterns.cells and patterns.cells[chain] != cells[chain]["flops"]:
            raise FormatError(f"chain {chain}: the patterns' cells differ from the scan cells table")
        if scan_port_names and scan_port_names.get(chain, (None, None, length)) != (scan_ins[chain], scan_outs[chain], length):
            raise FormatError(f"chain {chain}: the chains table gives {scan_port_names.get(chain)}")

    cycles = patterns.shift_cycles
    pulse = "".join("P" if clock in PULSED else "0" for clock in CLOCKS)
    out = open(output, "w")
    write = out.write
    write("STIL 1.0;\n\n")
    write("Header {\n")
    write(f'    Title "{DESIGN} stuck-at scan patterns";\n')
    write(f'    Source "{source}";\n')
    write(f"    Ann {{* generated by dft/stil.py from {source}; not to be edited *}}\n")
    write(f"    Ann {{* every scan input and output carries {cycles} shift cycles, the longest chain; in a chain of "
          f"L flops the first {cycles} - L load bits pass through to the scan output and the last {cycles} - L "
          "unload values are the start of the next load *}\n")
    write("    Ann {* outputs are compared in a window from the strobe to the clock's rising edge; "
          "X is not compared *}\n")
    write("}\n\n")

    write("Signals {\n")
    for name, direction in ports:
        write(f"    {quoted(name)} {direction};\n")
    write("}\n\n")

    write("SignalGroups {\n")
    write(f'    "inputs" = {group(patterns.inputs)};\n')
    write(f'    "outputs" = {group(patterns.outputs)};\n')
    write(f'    "clocks" = {group(list(CLOCKS))};\n')
    write(f'    "scan_ins" = {group(scan_ins)} {{ ScanIn; }}\n')
    write(f'    "scan_outs" = {group(scan_outs)} {{ ScanOut; }}\n')
    write("}\n\n")

    write("ScanStructures {\n")
    for chain in chain_numbers:
        entry = cells[chain]
        write(f'    ScanChain "chain{chain}" {{\n')
        write(f"        ScanLength {len(entry['flops'])};\n")
        write(f"        ScanIn {quoted(scan_ins[chain])};\n")
        write(f"        ScanOut {quoted(scan_outs[chain])};\n")
        write(f"        ScanMasterClock {' '.join(quoted(clock) for clock in entry['clocks'])};\n")
        if entry["lockups"]:
            where = ", ".join(f"{name} after flop {after}" for after, name in entry["lockups"])
            write(f"        Ann {{* lockup latches, transparent while the clock is low: {where} *}}\n")
        write("        ScanCells\n")
        for name in entry["flops"]:
            write(f"            {quoted(name)}\n")
        write("            ;\n")
        write("    }\n")
    write("}\n\n")

    write("Timing {\n")
    write("\n".join(waveform_table("shift", shift, "scan_ins", "scan_outs")) + "\n")
    write("\n".join(waveform_table("capture", capture, "scan_ins", "scan_outs")) + "\n")
    write("}\n\n")

    write(f'PatternBurst "{DESIGN}_burst" {{\n    PatList {{ "{DESIGN}_stuck_at"; }}\n}}\n\n')
    write(f'PatternExec {{\n    PatternBurst "{DESIGN}_burst";\n}}\n\n')

    write("Procedures {\n")
    write('    "load_unload" {\n')
    write('        W "shift";\n')
    write(f'        C {{ "inputs" = {patterns.shift_inputs}; "outputs" = \\r{len(patterns.outputs)} X; '
          f'"clocks" = {"0" * len(CLOCKS)}; }}\n')
    write(f'        Shift {{ V {{ "scan_ins" = {"#" * len(scan_ins)}; "scan_outs" = {"#" * len(scan_outs)}; '
          f'"clocks" = {pulse}; }} }}\n')
    write("    }\n")
    settle = timing.settle_levels(patterns.inputs, patterns.shift_inputs)
    write('    "capture" {\n')
    write('        W "shift";\n')
    write(f'        Loop {SETTLE_CYCLES} {{ V {{ "inputs" = {settle}; "scan_ins" = \\r{len(scan_ins)} 0; '
          f'"outputs" = \\r{len(patterns.outputs)} X; "scan_outs" = \\r{len(scan_outs)} X; '
          f'"clocks" = {"0" * len(CLOCKS)}; }} }}\n')
    write('        W "capture";\n')
    write(f'        C {{ "scan_ins" = \\r{len(scan_ins)} 0; "scan_outs" = \\r{len(scan_outs)} X; }}\n')
    write(f'        V {{ "inputs" = {"#" * len(patterns.inputs)}; "outputs" = {"#" * len(patterns.outputs)}; '
          f'"clocks" = {pulse}; }}\n')
    write("    }\n")
    write("}\n\n")

    write("MacroDefs {\n")
    write('    "test_setup" {\n')
    write('        W "shift";\n')
    write(f'        Loop {SETUP_CYCLES} {{ V {{ "inputs" = {setup}; "scan_ins" = \\r{len(scan_ins)} 0; '
          f'"outputs" = \\r{len(patterns.outputs)} X; "scan_outs" = \\r{len(scan_outs)} X; '
          f'"clocks" = {"0" * len(CLOCKS)}; }} }}\n')
    write(f'        C {{ "inputs" = {patterns.shift_inputs}; }}\n')
    write("    }\n")
    write("}\n\n")

    counts = {"patterns": 0, "load_bits": 0, "unload_compares": 0, "capture_compares": 0}

    def load_unload(label, loads, unloads):
        write(f'    "{label}": Call "load_unload" {{\n')
        for chain in chain_numbers:
            write(f"        {quoted(scan_ins[chain])} = {loads[chain]};\n")
        for chain in chain_numbers:
            data = unloads[chain] if unloads else "X" * cycles
            write(f"        {quoted(scan_outs[chain])} = {data.translate(EXPECT)};\n")
            counts["unload_compares"] += len(data) - data.count("X")
        write("    }\n")

    write(f'Pattern "{DESIGN}_stuck_at" {{\n')
    write('    W "shift";\n')
    write('    "setup": Macro "test_setup";\n')
    previous = None
    for pattern in patterns:
        for name, level in [("test_mode", "1"), ("scan_en", "0")] + [(reset, "1") for reset in RESETS]:
            if pattern["pi"][position[name]] != level:
                raise FormatError(f"pattern {pattern['index']}: pi does not hold {name} at {level}")
        load_unload(f"pattern {pattern['index']}", pattern["si"], previous)
        write(f'    Call "capture" {{ "inputs" = {pattern["pi"]}; "outputs" = {pattern["po"].translate(EXPECT)}; }}\n')
        counts["capture_compares"] += len(pattern["po"]) - pattern["po"].count("X")
        counts["load_bits"] += len(chain_numbers) * cycles
        counts["patterns"] += 1
        previous = pattern["so"]
    if previous is None:
        raise FormatError(f"{patterns.path} holds no pattern")
    load_unload("unload", {chain: "0" * cycles for chain in chain_numbers}, previous)
    write("}\n")
    out.close()
    return counts


def summary_lines(counts, cycles, shift_period, capture_period, source, output):
    patterns = counts["patterns"]
    formula = patterns * (cycles + 1) * shift_period * 1e-6
    exact = patterns * ((cycles + SETTLE_CYCLES) * shift_period + capture_period) * 1e-6
    whole = ((SETUP_CYCLES + (patterns + 1) * cycles + patterns * SETTLE_CYCLES) * shift_period +
             patterns * capture_period) * 1e-6
    return [
        f"# generated by dft/stil.py from {source}",
        f"stil {output}",
        f"patterns {patterns}",
        f"longest_chain {cycles}",
        f"shift_period_ns {shift_period:g}",
        f"capture_period_ns {capture_period:g}",
        f"unload_compares {counts['unload_compares']}",
        f"capture_compares {counts['capture_compares']}",
        f"test_time_ms {formula:.4f} patterns x (longest chain + 1 capture) x {shift_period:g} ns",
        f"test_time_capture_20ns_ms {exact:.4f} patterns x ((longest chain + {SETTLE_CYCLES} settle) x "
        f"{shift_period:g} ns + {capture_period:g} ns capture)",
        f"settle_cycles {SETTLE_CYCLES}",
        f"test_time_whole_ms {whole:.4f} with the setup of {SETUP_CYCLES} shift periods, {SETTLE_CYCLES} settle "
        f"period a pattern and the last unload",
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patterns", help="patterns.txt of the pattern generator")
    parser.add_argument("--netlist", required=True, help="the top's final netlist, for the port list")
    parser.add_argument("--cells", required=True, help="the top's scan cells table, chains in shift order")
    parser.add_argument("--chains", help="the top's scan chains table, for the scan ports and lengths")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--summary", help="file for the pattern count and test time")
    parser.add_argument("--expect-patterns", type=int, help="the pattern count that the generator reports")
    args = parser.parse_args()

    try:
        patterns = Patterns(args.patterns)
        ports = netlist_ports(args.netlist, DESIGN)
        cells = scan_cells(args.cells)
        chains = scan_ports(args.chains) if args.chains else {}
        counts = write_stil(patterns, ports, cells, chains, args.output, args.patterns)
        if args.expect_patterns is not None and counts["patterns"] != args.expect_patterns:
            raise FormatError(f"{counts['patterns']} patterns in {args.patterns}, {args.expect_patterns} reported")
    except (FormatError, OSError, ValueError) as error:
        print(f"stil: FAIL {error}")
        if os.path.exists(args.output):
            os.remove(args.output)
        return 1

    lines = summary_lines(counts, patterns.shift_cycles, patterns.shift_period, patterns.capture_period,
                          args.patterns, args.output)
    if args.summary:
        Path(args.summary).write_text("\n".join(lines) + "\n")
    for line in lines[1:]:
        print(f"stil: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
