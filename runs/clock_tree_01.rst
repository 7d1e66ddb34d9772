Clock tree run 01: lockups, port register windows, boundary trim and tree power
===============================================================================

Run 01 takes the layout flow's clock work at both levels to release 3.0: the
lockup stage after the tree, the port registers' latency window at each
level, a trim finer than one buffer at each partition's clock pin, and the
tree's buffer choice from a what-if on clock power against skew. Every
layout was built in the working build with 4 threads (``NUM_CORES=4``,
``TOP_THREADS=4``, ``SYNTH_THREADS=4``); results repeat only at the same
thread count. Two RTL bases were run: the 3.0 base (``de278cb``) and main
at ``411e3eb``, which adds the clock gates of both levels. Figures marked
slow or fast are at those corners; power is at the typical corner.

Lockup stage
------------

Where every clock net of a branch already drives eight loads, the stage
hangs a new leaf buffer on the nearest net above a leaf that has room and
lies inside the branch, or else splits the leaf nearest the source (its
lockups, and flops up to two loads, behind a new leaf buffer), and hangs the
latch there. Neither a leaf cluster size of 8 in the partition and at the
top nor the placer's derating of attempt 2 of ``runs/criffel_lrc_11.rst``
left a branch without room on this build, so the case was made by lowering
the stage's fan-out limit to 7 on trees of clusters of 7 (in a copy of the
flow's library, on the base partition):

=====================================  ============================  ============================
run                                    lockup stage                  chain check at the tree
=====================================  ============================  ============================
stage of the base, limit 7             stopped: no clock net with    not reached
                                       room in branch
                                       ``clkbuf_2_1_0_core_clk``
this stage, limit 7                    59 latches, 3 leaf buffers    pass, 112 lockups, none
                                       on a net above the leaves     within a branch
this stage, limit 7, splits only       59 latches, 4 leaves split    pass
=====================================  ============================  ============================

In the real runs the stage added these leaf buffers:

============================  ==========  ===========
run                           partition   top
============================  ==========  ===========
base RTL, top with buf_2      0           3
leaves
RTL ``411e3eb``               0           0
============================  ==========  ===========

Port register windows
---------------------

The port registers are those the partition's views time (within three
levels of its ports), and at the top the boundary registers of
``partition_clock.tcl``; clock gates are left out, since delaying a gate
moves its whole branch. After the tree, each early leaf group is delayed by
a buffer of size 1, 2 or 4 into a window of 0.08 ns below the latest
register, without passing it; a group short by less than one buffer is hung
beside its leaf on the net above, or its leaf buffer is resized.

=====================  ===================  ===================  ===================  ====================
level and RTL          after the tree,      after the window,    view or flat,        buffers, resized
                       slow                 slow                 slow / fast          leaves
=====================  ===================  ===================  ===================  ====================
partition, base        0.068 ns             0.068 ns             0.124 / 0.049 ns     0, 0
partition, 411e3eb     0.097 ns             0.097 ns             0.095 / 0.036 ns     1, 0
top, base              0.087 ns             0.080 ns             see below            1, 0
top, 411e3eb (A)       0.239 ns             0.131 ns             see below            533, 54
top, 411e3eb (B)       0.114 ns             0.109 ns             see below            62, 76
=====================  ===================  ===================  ===================  ====================

The partition's figures after routing are those of its views'
``.latency`` files (input and output registers together). In the base
partition two registers came 0.02 and 0.07 ns above the rest only after
routing (``u_front_end.u_window.window[415]`` and
``u_census_port.skid_data[45]``).

Boundary trim
-------------

Each partition's clock pin takes a chain of up to four stages, each sized
from ``sg13g2_buf_1`` to ``_16`` and ``sg13g2_dlygate4sd1_1`` to ``sd3_1``
for the smallest boundary spread at either corner, judged at the tree with
the partition 0.065 ns later for routing, and sized again on the extracted
wires after routing.

The flat boundary spread of ``make criffel_lrc-flat-timing``, slow and
fast, on the input edge (the top's drivers with the partition's input
registers) and the output edge (the partition's output registers with the
top's receivers):

=========  ==================  ==================  ==================  ==================
partition  base, slow          base, fast          411e3eb (A), slow   411e3eb (B), slow
           in / out            in / out            in / out            in / out
=========  ==================  ==================  ==================  ==================
u_stripe0  0.121 / 0.109       0.095 / 0.096       0.159 / 0.218       0.138 / 0.183
u_stripe1  0.121 / 0.111       0.089 / 0.093       0.209 / 0.243       0.162 / 0.183
u_stripe2  0.130 / 0.116       0.102 / 0.097       0.190 / 0.212       0.149 / 0.183
u_stripe3  0.139 / 0.099       0.085 / 0.097       0.170 / 0.209       0.156 / 0.188
=========  ==================  ==================  ==================  ==================

(A) is ``411e3eb`` with the top's tree of ``sg13g2_buf_2`` leaves, the flow
at ``d82e6cd``; (B) is the flow at ``0f17dc5``, with buffers of sizes 4 to 16
(below). The base columns are the flow of ``1ff2444`` on the RTL of
``de278cb``. At the fast corner (A) reads at most
0.094 ns and (B) at most 0.078 ns. On the base RTL no stage was kept: the
partitions' spread was already at its least. In (A) each pin took a
``dlygate4sd2_1`` and a ``buf_8`` or ``buf_16``; in (B) ``u_stripe0`` and
``u_stripe1`` took a ``buf_1`` and a ``buf_8`` or ``buf_4``, and
``u_stripe2`` and ``u_stripe3`` one ``dlygate4sd1_1``. After routing no
stage was resized and none added.

==============================  ============  ============  ============
flat figure                     base          (A)           (B)
==============================  ============  ============  ============
setup, slow                     +0.294 ns     +0.319 ns     +0.319 ns
hold, fast                      +0.066 ns     +0.050 ns     +0.044 ns
core_clk skew, slow / fast      0.568 /       0.595 /       0.550 /
                                0.218 ns      0.235 ns      0.218 ns
check                           PASS          FAIL (limit)  FAIL (goal)
==============================  ============  ============  ============

In (A) and (B) the partition's side stays within 0.094 ns at the slow
corner; the top's own receivers of each edge span 0.17 to 0.24 ns in (A)
and 0.183 ns in (B), though the top's window held them to 0.131 and
0.109 ns at the tree. An attempt to take the window again on the extracted
wires, with 694 buffers routed as an ECO, widened them to 0.306 ns, since
the new nets were judged without wires; it was taken out. A window of
0.06 ns at the tree with the tree of (B) used 399 buffers and 227 resized
leaves, ended at 0.144 ns there and at 0.251 ns in flat timing, and was not
kept.

Tree power what-if
------------------

``make lrc_stripe-clock-power`` and ``make criffel_lrc-clock-power`` build
each choice's tree on the placed design and report the tree cells' power
with the tool's ``report_power`` at the typical corner and a data activity
of 0.1: at the full clock, and with each gated branch at the workload's mean
enable of Power run 01 (0.18, the estimate used for every gate, old and
new). The timer itself prices every clock net at the full clock. Skew is the
spread of the registers' arrivals at the slow corner.

=========  ========  ==========  ===============  ==========  ==========  ==============
level      RTL       choice      tree cells       full clock  gated at    arrivals
                                 (below gates)                0.18        spread, slow
=========  ========  ==========  ===============  ==========  ==========  ==============
partition  base      tool's own  1,126 (697)      15.35 mW    7.38 mW     0.548 ns
partition  base      buf_2       1,287 (832)      11.29 mW    5.65 mW     0.522 ns
                     leaves
partition  base      sizes 4-16  1,071 (654)      13.90 mW    6.82 mW     0.450 ns
partition  411e3eb   tool's own  1,343 (1,172)    16.33 mW    4.55 mW     0.568 ns
partition  411e3eb   buf_2       1,631 (1,424)    13.15 mW    3.86 mW     0.576 ns
                     leaves
partition  411e3eb   sizes 4-16  1,341 (1,181)    16.79 mW    4.73 mW     0.581 ns
top        base      tool's own  1,031 (0)        11.33 mW    11.33 mW    0.123 ns
top        base      buf_2       1,033 (0)        9.31 mW     9.31 mW     0.055 ns
                     leaves
top        base      sizes 4-16  997 (0)          13.06 mW    13.06 mW    0.112 ns
top        411e3eb   tool's own  1,657 (1,332)    14.86 mW    5.21 mW     0.160 ns
top        411e3eb   buf_2       1,952 (1,635)    13.92 mW    4.45 mW     0.258 ns
                     leaves
top        411e3eb   sizes 4-16  1,409 (1,170)    18.71 mW    5.82 mW     0.093 ns
=========  ========  ==========  ===============  ==========  ==========  ==============

The base top's tree, 11.3 mW with the tool's own buffers, matches the 11.2
mW of Power run 01. The leaves of ``sg13g2_buf_2`` are the cheapest choice
at both levels and on both RTL bases, by 0.7 to 4.0 mW. On ``411e3eb``
they spread the top's registers over 0.258 ns, and the top's boundary
registers came out of the tree over 0.239 ns; buffers of sizes 4 to 16
halve the tool's own spread there for 0.6 mW more than it at the gates'
mean enable.

The gates stay at the root of their branches: the tree is built below each
gate and no gate is copied. In the partition both cheaper choices were
tried in full layouts of the base RTL, and with each the repair after the
tree rebuilt logic in front of the left map and left one or two observe
taps off its pins, which the flow stops on; the partition keeps the tool's
own choice. The top took leaves of ``sg13g2_buf_2`` on the base RTL and
buffers of sizes 4 to 16 on ``411e3eb``, for the boundary window.

Not run
-------

No sign-off check was run on these layouts. The tree power is the what-if's
figure at the tree, not a sign-off power run, and the duty of 0.18 for the
new gates is an estimate, not a measurement of their enables.
