"""Tester edges of the scan protocol, in ns from the start of each cycle.

The testbench and the STIL writer take their edges from here and nowhere else.
"""

from collections import namedtuple

Cycle = namedtuple("Cycle", "period inputs strobe rise fall")

# The rising edges are later than in the protocol's first draft (20 ns and
# 10 ns) so that the inputs meet the hand-off constraints at every corner.
# scan_in then arrives 13 ns after the shift edge, where 17.01 ns is allowed
# (fast corner, cfg_clk), and the capture inputs 12 ns before the capture
# edge, where 10.99 ns is needed. The capture edge comes 25 ns after the last
# shift edge and the next shift edge 35 ns after it.
SHIFT = Cycle(period=40, inputs=0, strobe=15, rise=27, fall=37)
CAPTURE = Cycle(period=20, inputs=0, strobe=5, rise=12, fall=17)

# scan enable settle: one shift period with the clocks stopped and scan_en
# low ahead of each capture cycle, because scan_en needs 21.5 to 22.9 ns to
# reach every scan enable and the capture cycle alone gives it 12 ns
SETTLE_CYCLES = 1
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
    return [f"timing {name} {' '.join(str(value) for value in cycle)}"
            for name, cycle in (("shift", SHIFT), ("capture", CAPTURE))]


if __name__ == "__main__":
    print("\n".join(lines()))
