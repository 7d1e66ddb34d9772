#!/usr/bin/env python3
"""Write the tester cycles of scan test patterns as the testbench plays them."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timing  # noqa: E402

CHAINS = 40
EXCLUDED = {"core_clk", "cfg_clk", "tck"}


class FormatError(Exception):
    pass


class Patterns:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.chains = {}
        self.patterns = []
        self.read()

    def fail(self, number, text):
        raise FormatError(f"{self.path}:{number}: {text}")

    def bits(self, number, text, width, allowed):
        if len(text) != width or set(text) - set(allowed):
            self.fail(number, f"expected {width} characters of {allowed}, got {len(text)}: {text[:40]}")
        return text

    def read(self):
        pattern = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                words = line.split()
                key = words[0]
                if key in ("patterns", "shift_cycles", "shift_period_ns", "capture_period_ns", "inputs",
                           "outputs", "shift_inputs", "chain", "cells") and self.patterns:
                    self.fail(number, f"{key} after the first pattern")
                if key == "patterns":
                    if words[1:] != ["1"]:
                        self.fail(number, f"format {' '.join(words[1:])}, only 1 is read")
                    self.header["patterns"] = 1
                elif key in ("shift_cycles", "shift_period_ns", "capture_period_ns"):
                    self.header[key] = int(words[1])
                elif key in ("inputs", "outputs"):
                    count = int(words[1])
                    names = words[2:]
                    if len(names) != count or len(set(names)) != count:
                        self.fail(number, f"{key}: {count} names announced, {len(names)} given")
                    self.header[key] = names
                elif key == "shift_inputs":
                    self.header[key] = self.bits(number, words[1], len(self.header["inputs"]), "01")
                elif key == "chain":
                    chain, length = int(words[1]), int(words[2])
                    if chain in self.chains:
                        self.fail(number, f"chain {chain} twice")
                    self.chains[chain] = length
                elif key == "cells":
                    chain = int(words[1])
                    if self.chains.get(chain) != len(words) - 2:
                        self.fail(number, f"cells of chain {chain}: {len(words) - 2} names")
                elif key == "pattern":
                    if pattern is not None:
                        self.fail(number, f"pattern {words[1]} before the end of pattern {len(self.patterns)}")
                    if int(words[1]) != len(self.patterns):
                        self.fail(number, f"pattern {words[1]} where {len(self.patterns)} was due")
                    self.start(number)
                    pattern = {"si": {}, "so": {}}
                elif key in ("si", "so"):
                    if pattern is None:
                        self.fail(number, f"{key} outside a pattern")
                    chain = int(words[1])
                    if chain not in self.chains or chain in pattern[key]:
                        self.fail(number, f"{key} of chain {chain} unknown or twice")
                    pattern[key][chain] = self.bits(number, words[2], self.header["shift_cycles"],
                                                    "01" if key == "si" else "01X")
                elif key in ("pi", "po"):
                    if pattern is None or key in pattern:
                        self.fail(number, f"{key} outside a pattern or twice")
                    width = len(self.header["inputs" if key == "pi" else "outputs"])
                    pattern[key] = self.bits(number, words[1], width, "01" if key == "pi" else "01X")
                elif key == "end":
                    if pattern is None:
                        self.fail(number, "end outside a pattern")
                    self.finish(number, pattern)
                    pattern = None
                else:
                    self.fail(number, f"unknown line {line[:60]}")
        if pattern is not None:
            raise FormatError(f"{self.path}: pattern {len(self.patterns)} has no end line, the file is cut short")
        if not self.patterns:
            raise FormatError(f"{self.path}: no patterns")

    def start(self, number):
        missing = [key for key in ("patterns", "shift_cycles", "shift_period_ns", "capture_period_ns",
                                   "inputs", "outputs", "shift_inputs") if key not in self.header]
        if missing:
            self.fail(number, f"pattern before the header's {', '.join(missing)}")
        if sorted(self.chains) != list(range(CHAINS)):
            self.fail(number, f"chains {sorted(self.chains)[:5]}..., {CHAINS} expected")
        if max(self.chains.values()) != self.header["shift_cycles"]:
            self.fail(number, "shift_cycles is not the longest chain")
        for name in self.header["inputs"] + self.header["outputs"]:
            if name.split("[")[0] in EXCLUDED | {"scan_in", "scan_out"}:
                self.fail(number, f"port {name} may not be listed")

    def finish(self, number, pattern):
        for key in ("si", "so"):
            if len(pattern[key]) != CHAINS:
                self.fail(number, f"pattern {len(self.patterns)}: {key} of {len(pattern[key])} chains")
        for key in ("pi", "po"):
            if key not in pattern:
                self.fail(number, f"pattern {len(self.patterns)}: no {key}")
        self.patterns.append(pattern)


def chosen(count, patterns, xcheck, first, drawn, seed):
    if patterns is not None:
        indices = [int(word) for word in patterns.replace(",", " ").split()]
    elif xcheck is not None:
        with open(xcheck) as handle:
            lines = [line.split() for line in handle if line.startswith("subset ")]
        if len(lines) != 1:
            raise FormatError(f"{xcheck}: {len(lines)} subset lines, 1 expected")
        indices = [int(word) for word in lines[0][2:]]
        if len(indices) != int(lines[0][1]):
            raise FormatError(f"{xcheck}: subset of {lines[0][1]} patterns lists {len(indices)}")
    else:
        indices = list(range(min(first, count) if first is not None else count))
        if drawn:
            rest = list(range(len(indices), count))
            indices += sorted(random.Random(seed).sample(rest, min(drawn, len(rest))))
    for index in indices:
        if not 0 <= index < count:
            raise FormatError(f"pattern {index} is not in the file ({count} patterns)")
    if not indices:
        raise FormatError("no pattern chosen")
    return indices


def bus(strings, position, default="0"):
    """Chain 39 first, so that the testbench reads scan_in[39:0] with %b."""
    return "".join(strings[chain][position] if strings else default for chain in reversed(range(CHAINS)))


def write(patterns, indices, output, source):
    header = patterns.header
    shift = header["shift_cycles"]
    if (header["shift_period_ns"], header["capture_period_ns"]) != (timing.SHIFT.period, timing.CAPTURE.period):
        raise FormatError(f"periods {header['shift_period_ns']}/{header['capture_period_ns']} ns in "
                          f"{patterns.path}, {timing.SHIFT.period}/{timing.CAPTURE.period} ns in the timing table")
    inputs = header["inputs"]
    missing = [name for name in timing.RESETS if name not in inputs]
    if missing:
        raise FormatError(f"resets {' '.join(missing)} are not among the inputs")
    setup = "".join("0" if name in timing.RESETS else value for name, value in zip(inputs, header["shift_inputs"]))
    if timing.SCAN_ENABLE not in inputs:
        raise FormatError(f"{timing.SCAN_ENABLE} is not among the inputs")
    settle = timing.settle_levels(inputs, header["shift_inputs"])

    cycles = 0
    with open(output, "w") as out:
        out.write(f"# generated by dft/cycles.py from {source}\n")
        out.write("cycles 1\n")
        out.write("\n".join(timing.lines()) + "\n")
        out.write(f"chains {CHAINS} {shift} {' '.join(str(patterns.chains[chain]) for chain in range(CHAINS))}\n")
        out.write(f"inputs {len(inputs)} {' '.join(inputs)}\n")
        out.write(f"outputs {len(header['outputs'])} {' '.join(header['outputs'])}\n")
        out.write(f"shift_inputs {header['shift_inputs']}\n")
        out.write(f"setup {timing.SETUP_CYCLES} {setup}\n")
        out.write(f"patterns {len(indices)} {' '.join(str(index) for index in indices)}\n")
        previous = None
        for index in indices + [None]:
            load = patterns.patterns[index]["si"] if index is not None else None
            unload = patterns.patterns[previous]["so"] if previous is not None else None
            for position in range(shift):
                out.write(f"S {-1 if index is None else index} {-1 if previous is None else previous} {position} "
                          f"{bus(load, position)} {bus(unload, position, 'X')}\n")
            cycles += shift
            if index is not None:
                pattern = patterns.patterns[index]
                for _ in range(timing.SETTLE_CYCLES):
                    out.write(f"W {index} {settle}\n")
                cycles += timing.SETTLE_CYCLES
                out.write(f"C {index} {pattern['pi']} {pattern['po']}\n")
                cycles += 1
            previous = index
        out.write(f"end {cycles}\n")
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patterns", help="patterns file of the pattern generator")
    parser.add_argument("-o", "--output", required=True)
    choice = parser.add_mutually_exclusive_group()
    choice.add_argument("--patterns", dest="indices", help="pattern indices in the order to apply them")
    choice.add_argument("--xcheck", help="take the subset line of a cross-check file")
    choice.add_argument("--first", type=int, help="the first N patterns")
    parser.add_argument("--random", type=int, default=0, help="with --first, N more drawn from the rest")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        patterns = Patterns(args.patterns)
        indices = chosen(len(patterns.patterns), args.indices, args.xcheck, args.first, args.random, args.seed)
        cycles = write(patterns, indices, args.output, args.patterns)
    except (FormatError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"cycles: FAIL {error}")
    print(f"cycles: {len(indices)} of {len(patterns.patterns)} patterns, {cycles} tester cycles in {args.output}")


if __name__ == "__main__":
    main()
