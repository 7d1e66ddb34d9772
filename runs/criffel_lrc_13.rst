criffel_lrc run 13: the top on the partition at 62%
===================================================

Run 13 is the top level of main after release 3.0, on the views of
partition run ``lrc_stripe_09``, whose outline is 22.68 um shorter than run
08's. The die is set by the top's own rule (the largest 1.3 to 1 outline
under 7 mm2) and is that of run 12; the shorter partitions leave the bands
north and south of them 183.54 and 183.96 um tall, where they were 160.86
and 161.28 um. Its RTL takes the MBIST start's refusal at a census word's
edge (``574602e``) and opens every clock gate while its reset is asserted
(``8259a03``, with its assertion in ``d2d302c``). Its settings are those of run 12 with three changes: the
port-register window takes no delay that passes the latest register, the
routed balance delays the top's boundary leaf groups that routing left
over 0.17 ns ahead of their side's latest (``5c2169e``), and no lockup
latch follows a synchronizer's first stage (``6d103f1``). All layouts were
built with 8 threads. The figures are those of the clean checkout in
``runs/signoff_11.rst`` unless a working build is named.

Attempts
--------

Flat figures are setup at the slow corner and hold at the fast corner of
``make criffel_lrc-flat-timing``; the boundary spread is the worst edge.

==========  ==================================  =================  ========================================
attempt     change                              flat setup / hold  outcome
==========  ==================================  =================  ========================================
a1          MBIST start mend, partition a1      +0.242 / +0.037    boundary 0.198 ns slow at ``u_stripe0``'s
            (``574602e``, ``d4309f8``)                             output edge, over the goal of 0.18; the
                                                                   window crept from 2.562 to 2.625 ns
                                                                   over three rounds (29 delay buffers)
a2          window without overshoot            +0.234 / +0.044    window 0.119 ns at the tree (13 delay
            (``5c2169e``, first part)                              buffers); routing spread the top's
                                                                   receivers of ``u_stripe1`` to 0.182 ns
a3          routed top-edge step                +0.234 / +0.044    7 buffers in two rounds; boundary
            (``5c2169e``)                                          0.170 ns slow; sign-off crossings
                                                                   failed on a lockup after
                                                                   ``u_reg_port.u_ack_sync.sync_stage1``
a4          no lockup after a first stage       +0.234 / +0.044    crossings pass; boundary 0.164 ns;
            (``6d103f1``)                                          the synthesized netlist's gate-level
                                                                   runs failed from one random start
                                                                   (below)
final       gates open in reset                 +0.282 / +0.048    boundary 0.147 ns slow, 0.084 ns fast;
            (``8259a03``, ``d2d302c``)                             the window held 0.100 ns at the tree
                                                                   with no delay buffer
==========  ==================================  =================  ========================================

In a4 the sign-off's gate-level runs of the synthesized netlist failed from
their first random start: the solver of ``u_stripe0`` read candidates out
of range in the first row. The RTL bench failed the same way from random
starts 4 and 5 of ``make bench-starts``, and so did the RTL of release 3.0.
Zeroing the start state of module groups located it: registers with an
asynchronous reset behind clock gates (the front end's row counters and
bank, the candidate banks' state) kept their start state through the
reset. A reset net that starts low never falls, so such a register is
reset only on a clock edge, and its gate was shut. Every gate is now open
while its reset is asserted, and every start of ``make bench-starts``
passes.

Clock
-----

The tree put the 3,131 boundary registers between 2.641 and 2.741 ns at
the slow corner, within the window without a delay buffer. Each partition's
clock pin took one stage (``sg13g2_buf_16`` at ``u_stripe0`` to
``u_stripe2``, ``sg13g2_buf_4`` at ``u_stripe3``); after routing four of
them were resized, and no top boundary group was more than 0.17 ns ahead
of its side's latest. ``cfg_clk`` lags ``core_clk`` by 0.078 ns behind 19
delay buffers. The lockup stage added 3 latches after the tree.

Flat boundary spread (ns), input edge (the top's drivers with the
partition's input registers) and output edge (the partition's output
registers with the top's receivers):

=========  ==========  ===========  ==========  ===========
partition  slow, in    slow, out    fast, in    fast, out
=========  ==========  ===========  ==========  ===========
u_stripe0  0.136       0.122        0.061       0.051
u_stripe1  0.147       0.125        0.073       0.054
u_stripe2  0.124       0.106        0.044       0.063
u_stripe3  0.124       0.138        0.041       0.084
=========  ==========  ===========  ==========  ===========

Flat timing: setup +0.282 ns at the slow corner and hold +0.048 ns at the
fast corner in every mode, skew 0.640 ns slow and 0.259 ns fast.

Global route ended with no gcell edge over its derated capacity, where run
12 had two; detailed routing ended without violations.

Figures
-------

=====================================  ================================
figure                                 run 13 (run 12)
=====================================  ================================
cells, synthesized                     25,681 (25,467), 5,766 registers
placed cells, final                    34,728 (33,896)
standard-cell area, final              628,641 um2 (618,689 um2)
die                                    3,015.84 x 2,320.08 um, as 2.0
bands north and south                  180.18 and 179.76 um (161.28
                                       and 160.86 um)
chain lengths                          707 to 708 flops, 8 chains
port skew (sign-off)                   0.068 ns (0.094 ns)
clock skew (sign-off)                  0.427 ns
hold buffers                           336, 0.50% of cell area (45,
                                       0.05%)
router violations                      0
wire length                            2,640,560 um (2,709,446 um)
IR drop at the workload                0.611% (0.587%)
power, the sign-off's sum              127.72 mW (123.74 mW)
DRC (extra rules on), LVS, antenna     pass
=====================================  ================================

Sign-off slack by mode and corner (ns), each entry setup / hold, with the
partitions by their views:

=========  =================  =================  =================
mode       slow               typ                fast
=========  =================  =================  =================
func       +1.366 / +0.211    +2.570 / +0.102    +3.008 / +0.045
mbist      +1.366 / +0.211    +2.570 / +0.102    +3.008 / +0.045
shift      +6.978 / +0.211    +7.405 / +0.102    +7.628 / +0.045
capture    +5.336 / +0.211    +6.742 / +0.102    +7.505 / +0.045
=========  =================  =================  =================
