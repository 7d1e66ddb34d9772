#!/usr/bin/env python3
"""Toggle rates of the scan cells in shift and capture, from the patterns."""

import argparse
import os
import sys
from pathlib import Path

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stil  # noqa: E402

CODES = numpy.full(256, 255, dtype=numpy.uint8)
CODES[ord("0")], CODES[ord("1")], CODES[ord("X")] = 0, 1, 2
UNKNOWN = 2
EARLIER_RATE = 0.5
TOP_CHAINS = 8
PARTITION_CHAINS = 8


def codes(text):
    return CODES[numpy.frombuffer(text.encode(), dtype=numpy.uint8)]


def changes(stream):
    """1 where neighbours differ, 0 where equal, 1/2 where either is unknown."""
    before, after = stream[:-1], stream[1:]
    unknown = (before == UNKNOWN) | (after == UNKNOWN)
    return numpy.where(unknown, 0.5, (before != after).astype(float))


def weights(length, cycles):
    # Transition j of the stream unload + load passes the cells 1..length
    # that hold stream bits j and j + 1 in one of the cycles shifts.
    position = numpy.arange(length + cycles - 1)
    first = numpy.maximum(1, length - position)
    last = numpy.minimum(length, length - position + cycles - 1)
    return numpy.maximum(0, last - first + 1).astype(float)


def level_of(chain):
    if chain < TOP_CHAINS:
        return "criffel_lrc"
    return f"u_stripe{(chain - TOP_CHAINS) // PARTITION_CHAINS}"


class Tally:
    def __init__(self):
        self.cell_toggles = 0.0
        self.cell_cycles = 0
        self.stream_toggles = 0.0
        self.stream_steps = 0
        self.load_toggles = 0.0
        self.load_steps = 0
        self.unload_toggles = 0.0
        self.unload_steps = 0
        self.unload_unknown = 0
        self.unload_bits = 0
        self.capture_changed = 0
        self.capture_known = 0
        self.capture_cells = 0

    def add(self, other):
        for name, value in vars(other).items():
            setattr(self, name, getattr(self, name) + value)

    def rates(self):
        def ratio(top, bottom):
            return top / bottom if bottom else float("nan")
        return {
            "shift": ratio(self.cell_toggles, self.cell_cycles),
            "stream": ratio(self.stream_toggles, self.stream_steps),
            "load": ratio(self.load_toggles, self.load_steps),
            "unload": ratio(self.unload_toggles, self.unload_steps),
            "unload_unknown": ratio(self.unload_unknown, self.unload_bits),
            "capture": ratio(self.capture_changed, self.capture_known),
            "capture_known": ratio(self.capture_known, self.capture_cells),
        }


def measure(path):
    patterns = stil.Patterns(path)
    cycles = patterns.shift_cycles
    chains = patterns.chains
    tallies = {chain: Tally() for chain in chains}
    chain_weights = {chain: weights(length, cycles) for chain, length in chains.items()}
    unloads = {chain: numpy.full(length, UNKNOWN, dtype=numpy.uint8) for chain, length in chains.items()}
    position = {name: index for index, name in enumerate(patterns.inputs)}
    held = [index for name, index in position.items() if name not in ("scan_en",)]
    input_changed = 0
    input_bits = 0
    count = 0

    # the busiest load of each level, since one load lasts long enough for
    # the grid to see its mean as a steady load
    busiest = {}

    def shift(chain, load, per_load):
        tally = tallies[chain]
        unload = unloads[chain]
        stream = numpy.concatenate([unload, load])
        step = changes(stream)
        toggles = float(step @ chain_weights[chain])
        tally.cell_toggles += toggles
        tally.cell_cycles += chains[chain] * cycles
        entry = per_load.setdefault(level_of(chain), [0.0, 0])
        entry[0] += toggles
        entry[1] += chains[chain] * cycles
        tally.stream_toggles += float(step.sum())
        tally.stream_steps += len(step)
        tally.load_toggles += float(changes(load).sum())
        tally.load_steps += len(load) - 1
        tally.unload_toggles += float(changes(unload).sum())
        tally.unload_steps += len(unload) - 1

    def keep(per_load, label):
        for level, (toggles, cells) in per_load.items():
            rate = toggles / cells
            if rate > busiest.get(level, (-1.0, None))[0]:
                busiest[level] = (rate, label)

    for pattern in patterns:
        per_load = {}
        for chain, length in chains.items():
            load = codes(pattern["si"][chain])
            shift(chain, load, per_load)
            captured = codes(pattern["so"][chain][:length])
            loaded = load[cycles - length:]
            known = captured != UNKNOWN
            tally = tallies[chain]
            tally.capture_known += int(known.sum())
            tally.capture_changed += int((known & (captured != loaded)).sum())
            tally.capture_cells += length
            tally.unload_unknown += int((~known).sum())
            tally.unload_bits += length
            unloads[chain] = captured
        keep(per_load, f"load of pattern {pattern['index']}")
        input_changed += sum(pattern["pi"][index] != patterns.shift_inputs[index] for index in held)
        input_bits += len(held)
        count += 1
    per_load = {}
    for chain in chains:
        shift(chain, numpy.zeros(cycles, dtype=numpy.uint8), per_load)
    keep(per_load, "last unload")
    return patterns, count, tallies, input_changed / input_bits if input_bits else float("nan"), busiest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patterns")
    parser.add_argument("-o", "--output", help="file for the rates, one 'name value' a line")
    args = parser.parse_args()

    try:
        patterns, count, tallies, input_rate, busiest = measure(args.patterns)
    except (stil.FormatError, OSError, ValueError) as error:
        print(f"pattern_activity: FAIL {error}")
        return 1

    groups = {"partition": Tally(), "top": Tally(), "all": Tally()}
    instances = {}
    for chain, tally in tallies.items():
        level = level_of(chain)
        groups["top" if level == "criffel_lrc" else "partition"].add(tally)
        groups["all"].add(tally)
        if level != "criffel_lrc":
            instances.setdefault(level, Tally()).add(tally)

    rows = [(name, groups[name].rates()) for name in ("partition", "top", "all")]
    rows += [(name, instances[name].rates()) for name in sorted(instances)]
    print(f"pattern_activity: {count} patterns, {len(tallies)} chains, {patterns.shift_cycles} shift cycles")
    heading = ("chains", "shift", "stream", "load", "unload", "unload X", "capture", "capture known")
    print("{:<10} {:>7} {:>7} {:>7} {:>7} {:>9} {:>8} {:>14}".format(*heading))
    for name, rate in rows:
        print("{:<10} {:>7.4f} {:>7.4f} {:>7.4f} {:>7.4f} {:>9.4f} {:>8.4f} {:>14.4f}".format(
            name, rate["shift"], rate["stream"], rate["load"], rate["unload"], rate["unload_unknown"],
            rate["capture"], rate["capture_known"]))
    print(f"pattern_activity: capture inputs differing from their shift levels {input_rate:.4f} (scan_en left out)")

    partition_worst = max(instances.values(), key=lambda tally: tally.rates()["shift"]).rates() if instances else None
    if partition_worst is None or "criffel_lrc" not in busiest:
        print("pattern_activity: FAIL chains of a level are missing")
        return 1
    instance, (busiest_partition, partition_label) = max(
        ((level, entry) for level, entry in busiest.items() if level != "criffel_lrc"), key=lambda item: item[1][0])
    busiest_top, top_label = busiest["criffel_lrc"]
    print(f"pattern_activity: busiest load in a partition {busiest_partition:.4f} ({instance}, {partition_label}), "
          f"at the top {busiest_top:.4f} ({top_label})")
    verdict = []
    for name, mean, peak in (("partition", partition_worst["shift"], busiest_partition),
                             ("top", groups["top"].rates()["shift"], busiest_top)):
        higher = peak > EARLIER_RATE
        verdict.append(higher)
        print(f"pattern_activity: {name} shift rate {mean:.4f} over all loads, {peak:.4f} in the busiest, "
              f"{'above' if higher else 'not above'} the earlier run's {EARLIER_RATE}")

    if args.output:
        lines = [f"# generated by dft/pattern_activity.py from {args.patterns}", f"patterns {count}",
                 f"shift_cycles {patterns.shift_cycles}", f"shift_period_ns {patterns.shift_period:g}"]
        for name, rate in rows:
            for key in ("shift", "stream", "load", "unload", "unload_unknown", "capture", "capture_known"):
                lines.append(f"{name}_{key} {rate[key]:.6f}")
        lines.append(f"partition_worst_shift {partition_worst['shift']:.6f}")
        lines.append(f"partition_busiest_load {busiest_partition:.6f}")
        lines.append(f"top_busiest_load {busiest_top:.6f}")
        lines.append(f"busiest_load {max(busiest_partition, busiest_top):.6f}")
        lines.append(f"partition_worst_capture {max(t.rates()['capture'] for t in instances.values()):.6f}")
        lines.append(f"capture_inputs {input_rate:.6f}")
        lines.append(f"earlier_rate {EARLIER_RATE}")
        lines.append(f"shift_higher_partition {int(verdict[0])}")
        lines.append(f"shift_higher_top {int(verdict[1])}")
        Path(args.output).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
