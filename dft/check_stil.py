#!/usr/bin/env python3
"""Read a STIL pattern file back and hold it to the patterns file it was
written from: pattern count, chain lengths, compared bits and every bit."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stil  # noqa: E402

TOKEN = re.compile(r"""\s*(?:(//[^\n]*)|(/\*.*?\*/)|(Ann\s*\{\*.*?\*\})|"([^"]*)"|'([^']*)'|([{};:=])|([^\s{};:="']+))""", re.S)
EXPECT = str.maketrans("LHX", "01X")


class StilError(Exception):
    pass


class Node:
    def __init__(self, words, children=None):
        self.words = words
        self.children = children

    def find(self, *words):
        return [child for child in self.children or [] if child.words[:len(words)] == list(words)]

    def one(self, *words):
        found = self.find(*words)
        if len(found) != 1:
            raise StilError(f"{len(found)} statements '{' '.join(words)}' in '{' '.join(self.words)}', expected 1")
        return found[0]


def tokens(text):
    position = 0
    end = len(text)
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise StilError(f"unreadable text at character {position}: '{text[position:position + 40]}'")
            return
        position = match.end()
        comment, block, annotation, quoted, expression, punctuation, word = match.groups()
        if comment or block or annotation:
            continue
        if quoted is not None:
            yield ("name", quoted)
        elif expression is not None:
            yield ("expression", expression)
        elif punctuation:
            yield ("punct", punctuation)
        elif word:
            yield ("word", word)
        if position >= end:
            return


def parse(text):
    root = Node(["file"], [])
    stack = [root]
    words = []
    for kind, value in tokens(text):
        if kind == "punct" and value == ";":
            stack[-1].children.append(Node(words))
            words = []
        elif kind == "punct" and value == "{":
            node = Node(words, [])
            stack[-1].children.append(node)
            stack.append(node)
            words = []
        elif kind == "punct" and value == "}":
            if words:
                raise StilError(f"statement '{' '.join(words)[:60]}' not closed before '}}'")
            if len(stack) == 1:
                raise StilError("'}' without a block")
            stack.pop()
        else:
            words.append(value)
    if len(stack) > 1:
        raise StilError(f"file ends inside block '{' '.join(stack[-1].words)[:60]}'")
    if words:
        raise StilError(f"file ends inside statement '{' '.join(words)[:60]}'")
    return root


def data(words, where):
    """The waveform characters of an assignment's value, repeats expanded."""
    text = []
    index = 0
    while index < len(words):
        word = words[index]
        match = re.fullmatch(r"\\r(\d+)", word)
        if match:
            if index + 1 == len(words):
                raise StilError(f"{where}: repeat without characters")
            text.append(words[index + 1] * int(match.group(1)))
            index += 2
        else:
            text.append(word)
            index += 1
    return "".join(text)


def assignments(node, where):
    values = {}
    for child in node.children or []:
        if child.children is not None or len(child.words) < 3 or child.words[1] != "=":
            raise StilError(f"{where}: unexpected statement '{' '.join(child.words)[:60]}'")
        if child.words[0] in values:
            raise StilError(f"{where}: {child.words[0]} given twice")
        values[child.words[0]] = data(child.words[2:], where)
    return values


def group_members(expression):
    return [name.strip().strip('"') for name in expression.split("+")]


def check(stil_path, patterns_path, cells_path):
    problems = []
    with open(stil_path) as handle:
        tree = parse(handle.read())
    patterns = stil.Patterns(patterns_path)
    cycles = patterns.shift_cycles

    first = tree.children[0] if tree.children else None
    if first is None or first.words[:2] != ["STIL", "1.0"]:
        raise StilError("no 'STIL 1.0' statement first")
    for block in ("Header", "Signals", "SignalGroups", "ScanStructures", "Timing", "PatternExec",
                  "Procedures", "MacroDefs"):
        tree.one(block)

    # signals and groups
    directions = {child.words[0]: child.words[1] for child in tree.one("Signals").children}
    groups = {}
    for child in tree.one("SignalGroups").children:
        if len(child.words) != 3 or child.words[1] != "=":
            raise StilError(f"unreadable group '{' '.join(child.words)[:60]}'")
        groups[child.words[0]] = group_members(child.words[2])
    if groups.get("inputs") != patterns.inputs:
        problems.append("group inputs differs from the patterns file's inputs")
    if groups.get("outputs") != patterns.outputs:
        problems.append("group outputs differs from the patterns file's outputs")
    chain_numbers = sorted(patterns.chains)
    scan_ins = [f"scan_in[{chain}]" for chain in chain_numbers]
    scan_outs = [f"scan_out[{chain}]" for chain in chain_numbers]
    if groups.get("scan_ins") != scan_ins or groups.get("scan_outs") != scan_outs:
        problems.append("groups scan_ins and scan_outs are not scan_in[k] and scan_out[k] in chain order")
    for name in patterns.inputs + scan_ins:
        if directions.get(name) != "In":
            problems.append(f"signal {name} is not declared In")
    for name in patterns.outputs + scan_outs:
        if directions.get(name) != "Out":
            problems.append(f"signal {name} is not declared Out")

    # scan structures
    structures = {}
    for chain_node in tree.one("ScanStructures").find("ScanChain"):
        name = chain_node.words[1]
        entry = {}
        for child in chain_node.children:
            entry[child.words[0]] = child.words[1:]
        structures[name] = entry
    if len(structures) != len(chain_numbers):
        problems.append(f"{len(structures)} scan chains in the STIL file, {len(chain_numbers)} in the patterns file")
    cells = stil.scan_cells(cells_path) if cells_path else None
    lengths_equal = 0
    for chain in chain_numbers:
        entry = structures.get(f"chain{chain}")
        if entry is None:
            problems.append(f"no ScanChain chain{chain}")
            continue
        length = int(entry.get("ScanLength", ["-1"])[0])
        cell_names = entry.get("ScanCells", [])
        if entry.get("ScanIn") != [scan_ins[chain]] or entry.get("ScanOut") != [scan_outs[chain]]:
            problems.append(f"chain{chain}: scan ports {entry.get('ScanIn')} {entry.get('ScanOut')}")
        if length != patterns.chains[chain] or len(cell_names) != length:
            problems.append(f"chain{chain}: ScanLength {length} with {len(cell_names)} cells, "
                            f"{patterns.chains[chain]} in the patterns file")
        else:
            lengths_equal += 1
        if cells is not None and cells.get(chain, {}).get("flops") != cell_names:
            problems.append(f"chain{chain}: cells differ from {cells_path}")

    # timing
    tables = {node.words[1]: node for node in tree.one("Timing").find("WaveformTable")}
    for name, period in (("shift", patterns.shift_period), ("capture", patterns.capture_period)):
        if name not in tables:
            problems.append(f"no WaveformTable {name}")
            continue
        written = tables[name].one("Period").words[1]
        if written != f"{period:g}ns":
            problems.append(f"WaveformTable {name}: period {written}, {period:g} ns in the patterns file")
        edge = stil.edges(name.upper())
        waveforms = tables[name].one("Waveforms")
        expected = {
            "clocks": [["0ns", "D"], [f"{edge['rise']:g}ns", "D/U"], [f"{edge['fall']:g}ns", "D"]],
            "outputs": [["0ns", "X"], [f"{edge['strobe']:g}ns", "l/h/X"], [f"{edge['rise']:g}ns", "X"]],
            "scan_outs": [["0ns", "X"], [f"{edge['strobe']:g}ns", "l/h/X"], [f"{edge['rise']:g}ns", "X"]],
            "inputs": [[f"{edge['inputs']:g}ns", "D/U"]],
            "scan_ins": [[f"{edge['inputs']:g}ns", "D/U"]],
        }
        for signals, events in expected.items():
            found = [[event.words for event in wave.children] for wave in waveforms.one(signals).children]
            if found != [events]:
                problems.append(f"WaveformTable {name}: {signals} events {found}, the timing table gives {events}")

    # procedures and setup
    procedures = tree.one("Procedures")
    load = procedures.one("load_unload")
    shift_levels = assignments(load.one("C"), "load_unload")
    if shift_levels.get("inputs") != patterns.shift_inputs:
        problems.append("load_unload does not hold the inputs at the patterns file's shift levels")
    vector = load.one("Shift").one("V")
    shifted = assignments(vector, "load_unload shift")
    if shifted.get("scan_ins") != "#" * len(scan_ins) or shifted.get("scan_outs") != "#" * len(scan_outs):
        problems.append("the shift vector does not take every scan input and output from the call")
    settle = procedures.one("capture").one("Loop")
    settle_levels = assignments(settle.one("V"), "capture settle")
    if settle.words[1:] != [str(stil.SETTLE_CYCLES)] or \
            settle_levels.get("inputs") != stil.timing.settle_levels(patterns.inputs, patterns.shift_inputs) or \
            "P" in settle_levels.get("clocks", "P"):
        problems.append("the capture procedure does not hold scan_en low with the clocks stopped for the settle cycles")
    capture = assignments(procedures.one("capture").one("V"), "capture")
    if capture.get("inputs") != "#" * len(patterns.inputs) or capture.get("outputs") != "#" * len(patterns.outputs):
        problems.append("the capture vector does not take every input and output from the call")
    for name, values in (("shift", shifted), ("capture", capture)):
        pulses = values.get("clocks", "")
        if [clock for clock, wave in zip(stil.CLOCKS, pulses) if wave == "P"] != list(stil.PULSED) or len(pulses) != 3:
            problems.append(f"the {name} vector pulses clocks '{pulses}'")
    setup = tree.one("MacroDefs").one("test_setup")
    loop = setup.one("Loop")
    position = {name: index for index, name in enumerate(patterns.inputs)}
    held = assignments(loop.one("V"), "test_setup")
    levels = held.get("inputs", "")
    if loop.words[1:] != [str(stil.SETUP_CYCLES)] or len(levels) != len(patterns.inputs) or \
            any(levels[position[reset]] != "0" for reset in stil.RESETS) or "P" in held.get("clocks", "P"):
        problems.append("test_setup does not hold the resets low with the clocks stopped for the setup cycles")

    # pattern block
    pattern_nodes = [node for node in tree.children if node.words[:1] == ["Pattern"]]
    if len(pattern_nodes) != 1:
        raise StilError(f"{len(pattern_nodes)} Pattern blocks, expected 1")
    statements = pattern_nodes[0].children
    if not statements or statements[0].words != ["W", "shift"]:
        raise StilError("the Pattern block does not start in the shift table")
    if len(statements) < 2 or statements[1].words != ["setup", ":", "Macro", "test_setup"]:
        raise StilError("the Pattern block does not call test_setup first")
    calls = statements[2:]

    counts = {"patterns": 0, "unload": 0, "capture": 0}
    previous = None
    position = 0

    def load_unload(node, label, loads, unloads):
        if node is None or node.words != [label, ":", "Call", "load_unload"]:
            found = " ".join(node.words) if node else "the end of the block"
            raise StilError(f"'{label}: Call load_unload' expected, found '{found[:60]}'")
        values = assignments(node, label)
        for chain in chain_numbers:
            load = values.get(scan_ins[chain])
            unload = values.get(scan_outs[chain])
            if load is None or unload is None or len(load) != cycles or len(unload) != cycles:
                raise StilError(f"{label}: chain {chain} without {cycles} load and unload cycles")
            if load != loads[chain]:
                problems.append(f"{label}: load of chain {chain} differs")
            expected = unloads[chain] if unloads else "X" * cycles
            if unload.translate(EXPECT) != expected:
                problems.append(f"{label}: unload of chain {chain} differs")
            counts["unload"] += len(unload) - unload.count("X")

    for pattern in patterns:
        index = pattern["index"]
        load_unload(calls[position] if position < len(calls) else None, f"pattern {index}", pattern["si"], previous)
        node = calls[position + 1] if position + 1 < len(calls) else None
        if node is None or node.words != ["Call", "capture"]:
            raise StilError(f"pattern {index}: no capture call")
        values = assignments(node, f"pattern {index} capture")
        if values.get("inputs") != pattern["pi"]:
            problems.append(f"pattern {index}: capture inputs differ")
        expected = values.get("outputs", "")
        if expected.translate(EXPECT) != pattern["po"]:
            problems.append(f"pattern {index}: capture outputs differ")
        counts["capture"] += len(expected) - expected.count("X")
        counts["patterns"] += 1
        previous = pattern["so"]
        position += 2
    load_unload(calls[position] if position < len(calls) else None, "unload",
                {chain: "0" * cycles for chain in chain_numbers}, previous)
    if position + 1 != len(calls):
        problems.append(f"{len(calls) - position - 1} statements after the last unload")

    captures = sum(1 for node in calls if node.words == ["Call", "capture"])
    if captures != counts["patterns"]:
        problems.append(f"{captures} capture calls for {counts['patterns']} patterns")
    reference = {"unload": 0, "capture": 0}
    for pattern in stil.Patterns(patterns_path):
        reference["unload"] += sum(cycles - text.count("X") for text in pattern["so"].values())
        reference["capture"] += len(pattern["po"]) - pattern["po"].count("X")
    lines = [
        f"patterns {captures} in the STIL file, {counts['patterns']} in the patterns file",
        f"chains {lengths_equal} of {len(chain_numbers)} with ScanLength and cells equal to the patterns file's length",
        f"compared unload bits {counts['unload']} (patterns file {reference['unload']})",
        f"compared capture bits {counts['capture']} (patterns file {reference['capture']})",
    ]
    if counts["unload"] != reference["unload"] or counts["capture"] != reference["capture"]:
        problems.append("compared bit counts differ")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stil_file")
    parser.add_argument("patterns")
    parser.add_argument("--cells", help="scan cells table to hold the ScanCells to")
    args = parser.parse_args()

    try:
        lines, problems = check(args.stil_file, args.patterns, args.cells)
    except (StilError, stil.FormatError, OSError, ValueError, IndexError) as error:
        print(f"check_stil: FAIL {args.stil_file}: {error}")
        return 1
    for line in lines:
        print(f"check_stil: {line}")
    for problem in problems[:20]:
        print(f"check_stil: {problem}")
    if len(problems) > 20:
        print(f"check_stil: and {len(problems) - 20} more")
    if problems:
        print(f"check_stil: FAIL {args.stil_file}: {len(problems)} differences")
        return 1
    print(f"check_stil: PASS {args.stil_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
