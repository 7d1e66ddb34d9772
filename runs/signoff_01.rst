Sign-off 01: first whole runs of both levels
============================================

The first whole sign-off of the top level (layout run criffel_lrc_06, partition
run lrc_stripe_05) failed six checks. Timing, power, drop, LVS, mutants and
coverage passed at the first attempt.

gatesim
-------

All ten runs on the final netlist failed from the second random start::

    [7000] %Error: lrc_solver.v:462: Assertion failed in
    criffel_lrc_tb.dut.u_u_stripe0.u_solver.seam_order

The partition's reset comes from a register of the top. From a random start
that register can already read 0, so the partition's flops see no falling
edge and stay random until the first clock edge, where the solver's
assertions sampled their random enable. The assertions are now disabled
while the reset is low, and the testbench lets its resets fall at 1 ns so
that the asynchronous clears act on a real edge. Gate-level runs: 10 of 20
before, 20 of 20 after.

drc
---

::

    fail rule/topmetal2_pin_Offgrid: 32 of '3.1 topmetal2_pin_Offgrid'
    at (105.63, 59.04) in criffel_lrc ...

The supply tap pins were centred at fractions of the die width, so their
30 um wide shapes had edges such as 105.634 um. The centres are now rounded
to 10 nm. The rerun of this check is recorded in ``signoff_criffel_lrc.txt``.

structure and crossings
-----------------------

36 input bits that nothing reads (``cin_data[63:50]``, the write-data bits
that no register field holds) and 97 crossings without an entry. The inputs
are listed with their reason, and the crossings with their schemes: reset
synchronizers, two-stage handshakes and status levels, request and read data
held by the handshake, and the test modes' reset bypass. Both checks pass
with ``--only structure,crossings``.

levels and record
-----------------

The partition's run had failed its structure and mutants checks (unread
configuration and column inputs, 21 of 30 mutants caught). Both were
answered before the rerun: the inputs are listed with their reason, and the
partition's own testbench now counts beside the top-level one, which gives
26 of 30. ``runs/signoff.csv`` is written by ``--record`` runs.

=====================  ============  ============
check                  before        after
=====================  ============  ============
gatesim (top)          10 of 20      20 of 20
drc (top)              32 markers    see excerpt
structure (top)        6 of 7        7 of 7
crossings (top)        3 of 6        15 of 15
structure (partition)  6 of 7        7 of 7
mutants (partition)    21 of 30      26 of 30
=====================  ============  ============

Not checked in these runs: the kit's extra DRC rules at the top, and
density.
