Observe tap plan, what-if run 02
================================

The 2.0 base adds observe registers on the macros' inputs. Before the RTL
change, the tap plan was tried in the pattern generator on the 1.x netlists
of run 01 (the partition's 1.0 final netlist under the top's 1.1 final
netlist), with the model, constraints and classes of run 01. Two what-ifs
were added to ``dft/atpg.cpp`` for it. They ran in ``build/atpg_taps3``
(seed 1, 8 threads, 75 s in all, with the five what-ifs of run 01), with the
generator of commit ``25a9414`` and the read-control filter added after it.

Taps as planned
---------------

``planned-taps`` makes observable only what the trees will tap. For each
macro and each net at its input pins, one tap is placed on the pin side of
that net's buffers. Tied pins and clock pins get none, and a stem that may
be X in capture would be left out. The generator found 1,328 such stems in
the four partitions and none that may be X, since read data enters a
register before any logic. The macro pins themselves stay unobserved, so
their faults are taken out of the gain. The XOR compaction of the trees is
not modelled, so aliasing inside a tree is not counted against the gain.

``planned-taps-read-control`` adds test-mode control of every macro output
that the design reads, as free inputs in capture, and
``planned-taps-bank-read-control`` the same for the candidate banks alone.

============================  =============  =================  =============
what-if                       faults gained  partition          both levels
============================  =============  =================  =============
none (run 01)                 0              95.89%             96.86%
SRAM bypass (run 01)          29,800         100.00%            100.00%
planned-taps                  17,440         98.29%             98.70%
planned-taps, banks' read     19,208         98.54%             98.89%
control
planned-taps-read-control     20,536         98.72%             99.03%
============================  =============  =================  =============

The figures are uncollapsed test coverage, from ``dft/report.py`` on the
run. The top's own cells stay at 100.00% in every case.

Choice
------

The taps alone predict 98.29% for the partition, under the 98.5% that the
plan asks of the tap plan, and leave 12,360 AU faults. Most of the rest
need a known SRAM output: the read data registers' data, scan-enable and
reset pins, whose captured value is X behind the macro. The 2.0 base
therefore also gets test-mode control on the read side of the candidate
banks. In test mode each of their read data registers loads the write data
that reaches the same macro's pins, through a multiplexer ahead of its D
pin, and in function and MBIST it loads the macro's read data as before.
This predicts 98.54%.

The map macros keep their read side as it is. In the first global route of
the 2.0 outline (the 1.x RTL with the spare cells), their read data
registers had 0.12 and 0.34 ns of setup slack at the slow corner, where the
banks' had 0.83 ns and more, and the multiplexer costs about 0.2 ns. The
maps' read control would add 0.18 points more.

Two-capture patterns through the SRAMs would reach the same faults at best,
since they too depend on a known value at the read registers. They need a
sequential memory model and a second capture in the generator and the
tester protocol, where the plan keeps both unchanged. The banks' read-side
control reaches 98.54% with the 1.2 generator as it is.

Not run
-------

The what-ifs stand in for hardware that the netlists do not have. The
multiplexer's own faults, aliasing in the trees, and the faults of the new
observe flops and gates are not in these figures. The pattern run on the
2.0 netlists gives the real coverage.
