"""Tester edges of the scan protocol, in ns from the start of each cycle.

The testbench and the STIL writer take their edges from here, and this file
reads them from constraints/tester.tcl, which also gives the sign-off's shift
and capture clocks and port budgets.
"""

import os
import re
from collections import namedtuple

Cycle = namedtuple("Cycle", "period inputs strobe rise fall")

TESTER_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "constraints", "tester.tcl")


def read_tester(path=TESTER_FILE):
    with open(path) as handle:
        text = handle.read()
    cycles = {}
    for name in ("shift", "capture"):
        match = re.search(rf"^set\s+tester_{name}\s+\{{([^}}]*)\}}", text, re.M)
        if not match:
            raise ValueError(f"{path}: no tester_{name}")
        words = match.group(1).split()
        values = dict(zip(words[::2], (float(word) for word in words[1::2])))
        if sorted(values) != sorted(Cycle._fields):
            raise ValueError(f"{path}: tester_{name} names {sorted(values)}")
        cycles[name] = Cycle(**{field: round(values[field], 3) for field in Cycle._fields})
    match = re.search(r"^set\s+tester_settle_cycles\s+(\d+)\s*$", text, re.M)
    if not match:
        raise ValueError(f"{path}: no tester_settle_cycles")
    return cycles["shift"], cycles["capture"], int(match.group(1))


SHIFT, CAPTURE, SETTLE_CYCLES = read_tester()
SCAN_ENABLE = "scan_en"

# setup: resets low with the clocks stopped
SETUP_CYCLES = 2
RESETS = ("trst_n", "core_rst_n", "cfg_rst_n")


def settle_levels(inputs, shift_levels):
    """The shift levels with scan_en low, for the settle cycle."""
    return "".join("0" if name == SCAN_ENABLE else value for name, value in zip(inputs, shift_levels))


def check():
    for name, cycle in (("shift", SHIFT), ("capture", CAPTURE)):
        if not cycle.inputs < cycle.strobe < cycle.rise < cycle.fall < cycle.period:
            raise ValueError(f"{name} edges out of order: {cycle}")


def lines():
    """The edges as the cycle table states them."""
    check()
    return [f"timing {name} {' '.join(format_value(value) for value in cycle)}"
            for name, cycle in (("shift", SHIFT), ("capture", CAPTURE))]


def format_value(value):
    return str(int(value)) if value == int(value) else str(value)


if __name__ == "__main__":
    print("\n".join(lines()))
