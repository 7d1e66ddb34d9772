criffel_lrc run 12: the 3.0 top
===============================

Run 12 is the top level of release 3.0, built again from the RTL with 57
clock gates on the census FIFOs, the seam lanes, the seam bounds and
statistics and the output arbiter (design specification, Power recovery),
on the views of partition run ``lrc_stripe_08``. Its settings are those of
run 11 with these changes: the boundary registers are held to a window of
0.08 ns after the tree, each partition's clock pin is trimmed by a chain of
stages sized from buffers and the kit's delay cells, the lockup stage adds a
leaf buffer where a branch has no room (``runs/clock_tree_01.rst``), the
tree keeps the tool's own buffers (``215509e``), and the ECO after routing
reads the scan inputs' minimum delay 0.1 ns earlier (``34d143f``). All
layouts were built with 8 threads. The figures are those of the clean
checkout in ``runs/signoff_10.rst`` unless a working build is named.

Attempts
--------

Flat figures are setup at the slow corner and hold at the fast corner of
``make criffel_lrc-flat-timing``; the boundary spread is the worst edge.

==========  ==================================  =================  ========================================
attempt     change                              flat setup / hold  outcome
==========  ==================================  =================  ========================================
a1          top gates on the base partition     not run            flow slack +1.023 ns slow, hold
            (``67c9366``)                                          +0.033 ns fast; top power 10.67 mW
a2          gated partition (``411e3eb``)       +0.293 / +0.068    boundary 0.125 ns slow
a3          partition with suppressed           +0.263 / +0.027    boundary 0.163 ns slow; top power
            accesses (``d0294d4``)                                 11.14 mW
trials      tree of buf_2 leaves; tree of       +0.319 / +0.050;   boundary 0.243 ns (over the limit) and
            sizes 4 to 16 (4 threads, run       +0.319 / +0.044    0.188 ns (over the goal)
            record Clock tree run 01)
a4          window, trim, tool's own tree       +0.242 / +0.054    boundary 0.128 ns slow, 0.073 ns fast;
            (``28ee789``)                                          the partition 22.68 um short (run 08)
a5          partition at the 2.0 outline        +0.388 / -0.011    hold missed from ``scan_in[1]`` to
                                                                   ``u_seam.g_lane[1].u_lane.left_d[1][2]``
final       scan inputs read earlier in the     +0.388 / +0.065    boundary 0.168 ns slow, 0.128 ns fast
            ECO (``34d143f``)
==========  ==================================  =================  ========================================

In a5 the first flop of the top's chain 1 sits behind a seam lane's array
gate and is clocked 1.12 ns after the edge. Flat timing counts the scan
inputs' budget from the mean clock arrival of both levels' registers
(0.93 ns, at a partition register), which the gated top's registers pass,
so the path that met hold in the flow's timing by 0.02 ns missed it flat
by 0.011 ns. The ECO now reads those inputs 0.1 ns earlier, and its first
round changed 49 cells::

    eco: round 1 setup 0.993 ns slow, hold -0.068 ns, 0 slew and load misses
    eco: round 1 changed 49 cells, rewires 95 nets
    eco: round 2 setup 0.996 ns slow, hold 0.065 ns, 0 slew and load misses

Clock
-----

The tree of the gated top, with the tool's own buffers, put the 3,131
boundary registers between 2.298 and 2.408 ns at the slow corner; the
window took them to 2.324 to 2.412 ns (0.088 ns) with two delay buffers
and one resized leaf. Each partition's clock pin took one stage
(``sg13g2_buf_16`` at ``u_stripe0`` and ``u_stripe2``, ``sg13g2_buf_8`` at
``u_stripe1`` and ``u_stripe3``); no stage was resized after routing.
``cfg_clk`` lags ``core_clk`` by 0.119 ns behind 16 delay buffers. The
lockup stage added 3 latches after the tree and needed no leaf buffer.

Flat boundary spread (ns), input edge (the top's drivers with the
partition's input registers) and output edge (the partition's output
registers with the top's receivers), in the final working build:

=========  ==========  ===========  ==========  ===========
partition  slow, in    slow, out    fast, in    fast, out
=========  ==========  ===========  ==========  ===========
u_stripe0  0.113       0.148        0.102       0.112
u_stripe1  0.126       0.156        0.103       0.124
u_stripe2  0.122       0.168        0.108       0.128
u_stripe3  0.122       0.148        0.110       0.106
=========  ==========  ===========  ==========  ===========

Global route ended with two gcell edges over their derated capacity by 2
tracks, with free tracks beside them, where run 11 had none; detailed
routing ended without violations.

Figures
-------

=====================================  ================================
figure                                 run 12 (run 11)
=====================================  ================================
cells, synthesized                     25,467 (26,274), 5,766 registers
placed cells, final                    33,896 (34,455)
standard-cell area, final              618,689 um2 (617,689 um2)
die                                    3,015.84 x 2,320.08 um, as 2.0
clock gates                            57 (0)
lockup latches in the top's chains     148
chain lengths                          707 to 708 flops, 8 chains
port skew (sign-off)                   0.094 ns (0.058 ns)
hold buffers                           45, 0.05% of cell area (0)
router violations                      0
wire length                            2,709,446 um (2,575,009 um)
IR drop at the workload                0.587% (0.921%)
power, the sign-off's sum              123.74 mW (204.05 mW)
DRC (extra rules on), LVS, antenna     pass
=====================================  ================================

Sign-off slack by mode and corner (ns), each entry setup / hold, with the
partitions by their views:

=========  =================  =================  =================
mode       slow               typ                fast
=========  =================  =================  =================
func       +1.507 / +0.228    +2.521 / +0.126    +3.045 / +0.065
mbist      +1.507 / +0.228    +2.521 / +0.126    +3.045 / +0.065
shift      +7.178 / +0.228    +7.515 / +0.126    +7.689 / +0.065
capture    +4.716 / +0.228    +6.433 / +0.126    +7.396 / +0.065
=========  =================  =================  =================
