lrc_stripe run 03: a lockup latch on a shared wire
==================================================

To shorten the lockup latches' clock wires, the repair after the tree was
changed to put each new latch beside its source flop, on the first pin of the
source's output net that led towards the next flop. Setup then failed:

====================  ==========  ==========
figure                run 02c     run 03
====================  ==========  ==========
setup WNS, slow       +0.296 ns   -0.576 ns
setup TNS, slow       0           -7.294 ns
====================  ==========  ==========

The worst path started at a lockup latch and ran through the front end's
compare tree::

    scan_lockup_7_m350/GATE_N (sg13g2_dllrq_1)   5.25
    scan_lockup_7_m350/Q                          5.57
    rebuffer8342/Y (sg13g2_inv_2)                 5.66
    ...
    u_front_end.u_tree.level3_q[37]$_DFF_P_/D     9.22   -0.58 (VIOLATED)

Repair had built one inverter pair for both the functional loads and the scan
wire of the source flop, and the latch was put ahead of that pair, so
functional data passed through the latch. This is a functional fault, not
only a timing one.

Fix: a latch added after the tree now takes the pin where the wire into the
next scan input stops being shared (walking back from the scan input through
repeaters with a single load), so only scan data can pass it. The latch still
sits beside the source flop on the source's branch. The scan check now also
fails when a lockup latch reaches anything but one scan input; on this run's
DEF it reported five such latches (one feeding 45 pins). Run 04 passes both
checks, and the final netlist was proved equal to the synthesized one with
``scan_en`` held low.
