Sign-off 05: release 1.1
========================

``make signoff`` was first run in a fresh clone of commit ``5a3bf02`` with an
empty build folder. It built both levels of release 1.0 from RTL to GDS,
with the partition's views and the 1.0 equivalence proofs, and gave SIGNOFF
PASS for ``lrc_stripe`` and ``criffel_lrc``. It then built release 1.1
(``make eco``) and proved the ECO netlist against the patched RTL and its
synthesis, but the ECO's sign-off failed after 55 minutes::

    ERROR bench        0 of 1 items passed, 0 s
            error run: the design's bench: there is no file build/eco1/src/tb/criffel_lrc_tb.sv
    SIGNOFF FAIL criffel_lrc_eco1 (not signed off): 23 passed; failed: design, bench, coverage,
      mutants, gatesim, power, ir, goals, record; not applicable: rebuilt, faults

``make eco`` had applied only the RTL patch, which its synthesis asks for;
in the working build ``make eco1-sources`` had patched both before. Every
failed check failed for want of the bench (power, ir and the record take
their workload from it). Commit ``d1277a0`` makes ``make eco`` apply both
patches and changes nothing else. After pulling it into the same checkout,
``make signoff`` was run again from the start. Every flow stage found its
inputs unchanged and was not run again, and the sign-off command ran on
all three configurations, followed by the project's own checks, on the 1.1
netlists at the top. It took 63 minutes and exited 0::

    SIGNOFF PASS lrc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS criffel_lrc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS criffel_lrc_eco1: 32 passed; not applicable: rebuilt, faults

In the same checkout and build, ``signoff run signoff/criffel_lrc_eco1.toml
--release`` then passed (excerpt in ``signoff_criffel_lrc_eco1.txt``)::

    SIGNOFF PASS criffel_lrc_eco1: 32 passed; not applicable: rebuilt, faults

The kit's extra DRC rules ran in the ECO's run of ``make signoff`` and
passed (the drc check took 1,174 s). The ``--release`` run leaves them out,
as the command does on IHP for a release of over 10,000 cells, and says so
in a note; its drc check passed on the main rules.

The record check compared every figure of the three configurations with
``runs/signoff.csv``, whose ``criffel_lrc_eco1`` rows were written from the
working build in ``5a3bf02``, and passed, so the clean build repeated the
working one. ``d1277a0`` is tagged ``v1.1``; the commits after it change
only documents and records.

Project checks
--------------

======================================  ====================================
check                                   result
======================================  ====================================
equivalence, 1.1 netlist                EQUIVALENT to the patched RTL and
                                        to its synthesis, golden x free
bench runs in the simulator, 1.1        12 runs pass, with the project's
                                        fault models for the SRAMs
new test with faults in every stripe    6 runs pass; the fault run on the
(``eco1-mbist-rtl``)                    1.0 RTL fails as it should
four-state reset check, 1.1 RTL         pass
scan shift, partition                   8 chains of 701 to 702 flops pass
scan shift, 1.1 top                     40 chains pass
hold-buffer share                       0.42% partition (216), 0.04% top
                                        (15)
flat timing, 1.1, every mode at both    pass: setup +0.243 ns, hold
corners                                 +0.052 ns, skew 0.554 / 0.228 ns,
                                        boundary 0.160 / 0.067 ns
drop in shift and MBIST at 1.25 times   partition 0.210% (shift, VDD) and
the power, 1.1                          0.185% (MBIST); top 0.747% (shift,
                                        VSS) and 1.167% (MBIST, VSS)
MBIST on the final netlists             partition and 1.1 top pass, with
                                        the new test too; the fault run
                                        shows flags 0x000040, pass 0 and
                                        STATUS[10] 1; the 14 fault runs of
                                        1.0 pass on the 1.1 netlist
unit benches, MBIST fault runs on the   pass
RTL
======================================  ====================================

The ECO configuration
---------------------

It includes the locked top limits unchanged and runs the kit's extra DRC
rules. Its bench is the top-level testbench with the patch, twelve runs,
two of them the new test; the SRAMs are simulated by the project's fault
models, which pass every pin unless a run arms one. Coverage is 99.7% of
lines and 99.3% of branches, and the mutants are caught as in 1.0 (27 of
30, 18 of 20, the same survivors). The frozen check and the goals:

=================  =====  ====
figure             goal   run
=================  =====  ====
cells_added        10     10
cells_removed      0      0
cells_moved        0      0
nets_rerouted      36     36
=================  =====  ====

The slack by mode and corner and the other figures before and after the ECO
are in ``runs/criffel_lrc_eco1.rst``.

``make handoff`` on the working build wrote the release 1.1 views, with the
manifest titled for release 1.1, and held the 24 standalone constraint sets
to the project's (``runs/handoff_sdc.rst``).

``.ci/run`` on a fresh clone of ``b43e791`` failed for the same reason (the
ECO's bench and design checks). On a fresh clone of ``d1277a0`` with an
empty ``HOME`` it passed in 26 minutes 36 seconds (``3 passed, 0 failed``),
the ECO's stage, its equivalence, flow gate, bench and frozen check
included.

Not run
-------

Density rules and metal fill were not run. The stricter antenna deck was
not run on the 1.1 GDS.
