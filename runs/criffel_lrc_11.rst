criffel_lrc run 11: the top of the 3.0 base
===========================================

Run 11 is the top level of the 3.0 base, built again from the RTL of commit
``ec072f7``, which adds ``STATUS.LINE_OVERRUN`` to the register file and
wires the revision pairs for ID 0x4C524330 and IDCODE 0x34C52001, on the
views of the 2.0 partition (run ``lrc_stripe_07``, whose final DEF the
base's build gave again byte for byte). Its settings are those of run 10
with three changes, each in its own commit: two-cut via stacks from the
Metal1 rails to the TopMetal1 straps (``35bc76f``), Metal2's derating at
0.20 for global routing only (the same commit), and the partitions
balanced 0.07 ns early at the tree (``d92e711``). The figures are those of
the clean checkout in ``runs/signoff_09.rst`` unless a working build is
named.

Global-route overflow
---------------------

Run 10 left 9,230 tracks of overflow after global routing (4,579 on Metal2
and 4,624 on Metal4), and detailed routing started from 10,493 violations.
The congestion report puts the overflow over every gcell column of the
spine, from x = 1,325 to 1,690 um and mostly between y = 600 and 1,400 um,
rather than only in the columns that straddle the partitions' pin edges.
The reported vertical capacity of those columns alternates with a period of
20 um, between 5 and 9 tracks and 19 to 27. That is the pitch of the
TopMetal1 straps, and the top's grid joined every Metal1 rail to every
strap by a full-width stack: 15,019 stacks of 12 cuts, 5.0 um wide, each
with Metal2, Metal3, Metal4 and Metal5 pads. In every row they covered 5
of each 10 um of Metal2 and Metal4 under the straps, so the spine, which
carries all the traffic between the bands, had half of its vertical
tracks. The partitions' obstruction and pin access take little by
comparison: the two columns that straddle the pin edges had capacities of
7 to 18.

========  ==========================  =========================  ==========================
attempt   change                      global route               outcome
========  ==========================  =========================  ==========================
run 10    full-width stacks           9,230 (Metal2 4,579,       detailed route from
                                      Metal4 4,624)              10,493 violations
1         two cuts a stack            1 (Metal2, one gcell edge  Metal2 resources 265,872
          (``-max_columns 2``)        over its derated capacity  to 361,779
                                      with free tracks)
2         and Metal2 derating 0.20    not reached (the tree      the placer reads the
          in ``routing.tcl``          step stopped)              derating too; in its new
                                                                 placement a cfg_clk branch
                                                                 had no leaf with room for
                                                                 a lockup latch
3         derating 0.20 before        0                          detailed route from 490
          global routing only                                    violations to none
          (``global_route.tcl``)
========  ==========================  =========================  ==========================

The via stacks still carry each row's current to the straps: the drop at
the workload and in shift and MBIST stays within its limits (below).

=================================  ================  ================
figure                             run 10            run 11
=================================  ================  ================
Metal2 resources, derated          265,872           390,594
Metal4 resources, derated          391,315           462,123
overflow of the first routes       38,772 tracks     14,325 tracks
overflow after global routing      9,230             0
violations after the first         10,493            490
detailed-routing pass
router violations at the end       0                 0
wire length                        2,733,787 um      2,576,138 um
vias                               335,688           273,175
detailed routing, 8 threads        53 s              30 s
=================================  ================  ================

Boundary spread
---------------

With the new routes, each partition's port registers were clocked 0.05 to
0.08 ns later against the top's boundary registers than the tree's
estimate, where run 10 saw 0.02 to 0.03 ns. The balance after routing can
add delay to an early partition but not take it from a late one, so in the
first routed build (target 0.02 ns) the flat boundary spread was 0.234 ns at
``u_stripe1`` and 0.205 ns at ``u_stripe2``, against 0.2 ns. Resizing every
delay buffer after routing moved the gaps by less than 5 ps. At the tree,
a target of 0.06 ns left ``u_stripe2`` at 0.199 ns and ``u_stripe3`` at
0.195 ns; 0.07 ns gave the figures below, with ``u_stripe3`` behind one
buffer instead of two. ``u_stripe2`` still takes two buffers, since one
leaves it 0.11 ns early by the estimate, and its spread of 0.198 ns is the
closest figure to its limit in this run.

=========  ==========================  ================  ============
partition  delay buffers at the tree   routed gap, slow  spread, slow
=========  ==========================  ================  ============
u_stripe0  1 (buf_16, resized buf_8)   +0.006 ns         0.129 ns
u_stripe1  1 (buf_8)                   +0.010 ns         0.144 ns
u_stripe2  2 (buf_8, buf_16)           -0.051 ns         0.198 ns
u_stripe3  1 (buf_16, resized buf_4)   -0.007 ns         0.148 ns
=========  ==========================  ================  ============

Figures
-------

=====================================  ================================
figure                                 value
=====================================  ================================
cells, synthesized                     26,274 (5,766 registers)
placed cells, final                    34,455, and 815 antenna diodes
top's own cell area, final             617,689 um2 (618,745 in run 10)
chain lengths                          707 to 708 flops, 8 chains; 40
                                       chains of 704 to 708 with the
                                       partitions'
clock latency, slow                    2.31 ns
clock slew, worst                      55 ps
clock skew (sign-off), port skew       0.379 ns, 0.058 ns
hold buffers                           none
global route overflow                  0
router violations                      0
wire length                            2,575,009 um
IR drop at the workload                0.921% (limit 1.28%)
power at the workload                  204.05 mW
DRC (extra rules on), LVS, antenna     pass
spare modules                          110, 2,310 cells, 25,547 um2, at
                                       most 85.4 um from a logic cell
revision                               ID low byte 0x30, IDCODE
                                       version 3, 12 pairs
=====================================  ================================

Sign-off slack by mode and corner (ns), the top by the partition's views,
each entry setup / hold:

=========  =================  =================  =================
mode       slow               typ                fast
=========  =================  =================  =================
func       +1.119 / +0.147    +2.594 / +0.070    +3.154 / +0.024
mbist      +1.119 / +0.147    +2.594 / +0.070    +3.154 / +0.024
shift      +7.273 / +0.147    +7.568 / +0.070    +7.722 / +0.024
capture    +4.704 / +0.147    +6.393 / +0.070    +7.348 / +0.024
=========  =================  =================  =================

Setup at the slow corner rose from +0.591 ns in run 10, and hold at the
fast corner fell from +0.060 ns, with the partitions balanced earlier
against the top's registers.

Flat timing of both netlists (``make criffel_lrc-flat-timing``):

===============================  =========================================
figure                           value
===============================  =========================================
setup, slow, func and mbist      +0.285 ns
hold, fast, every mode           +0.042 ns (+0.178 ns slow)
core_clk skew                    0.587 ns slow, 0.233 ns fast (limit 0.8)
boundary spread, worst edge      0.198 ns slow (u_stripe2), 0.093 ns fast
                                 (limit 0.2)
scan_en into shift, slow         rise, +22.574 ns
scan_en into capture, slow       fall through the settle cycle, +52.930 ns
===============================  =========================================

The drop in shift and MBIST at 1.25 times the power is 0.755% and 0.858%
(VDD and VSS) in shift and 1.142% and 1.292% in MBIST at the top, against
1.6% (``make criffel_lrc-ir-modes``); run 10 read 0.721% and 0.818%, 1.117%
and 1.267%. The rise comes with the stacks' fewer cuts and the new
placement together; it was not split between them.

The overflow attempts and the boundary trials were judged in the working
build; attempt 2's failure is a weakness of the lockup placement, which
finds no leaf when every leaf of a small branch already drives eight loads,
and is listed in ``runs/status.rst``.
