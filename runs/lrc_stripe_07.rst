lrc_stripe run 07: the 2.0 partition
====================================

Run 07 is the partition of release 2.0, built again from the RTL of commit
``02a7868`` (frozen) with the observe registers, the read-side control, the
clock gates on ``scan_en`` and the spare modules. Its layout settings are
those of run 06 with these additions: the outline's height counts the spare
modules, the spare modules are placed after the first global placement, and
the observe taps are moved onto their SRAM pins' nets after the tree's and
the global route's repair (``flow/lib/observe_taps.tcl``). The layout was
first built in the working build at commit ``b531ae7``; every later commit
up to the release gave a byte-identical final DEF there, and the clean
checkout of ``runs/signoff_07.rst`` built the same. The figures are the
sign-off command's on that layout.

=====================================  ================================
figure                                 value
=====================================  ================================
cells, synthesized                     20,437 (5,637 registers), as
                                       sign-off counts them
standard-cell area, synthesized        417,648 um2, and 12,541 um2 of
                                       spare modules
placed cells, final                    27,465
standard-cell area, final              572,527 um2
utilization of the free core           82.1% (61.7% synthesized with
                                       the spares)
outline                                1,296.00 x 979.02 um
lockup latches                         112, none within a branch
chain lengths                          704 to 705 flops, 8 chains
clock latency, slow                    1.44 ns
clock slew, worst                      75 ps
clock skew (sign-off), port skew       0.513 ns, 0.103 ns
hold buffers                           164, 0.31% of cell area
global route overflow                  0 in the final report
router violations                      0
wire length                            1,563,599 um
IR drop at the workload                0.104% (limit 0.32%)
power at the workload                  41.4 mW
DRC (extra rules on), LVS, antenna     pass
=====================================  ================================

Sign-off slack by mode and corner (ns), each entry setup / hold, as the
sign-off command's figures give them:

=========  =================  =================  =================
mode       slow               typ                fast
=========  =================  =================  =================
func       +0.295 / +0.268    +2.199 / +0.176    +2.901 / +0.116
mbist      +0.295 / +0.268    +2.199 / +0.176    +2.901 / +0.116
shift      +17.022 / +0.268   +18.199 / +0.176   +18.901 / +0.105
capture    +7.022 / +0.268    +8.199 / +0.176    +8.901 / +0.105
=========  =================  =================  =================

The worst setup path at the slow corner is +0.295 ns, from the left map's
read data into its read register (+0.252 ns in run 06); the read-side
control's multiplexer in the candidate banks did not become critical.

Observe taps
------------

The 24 observe flops tap 294 SRAM pins. The first floorplan of this base
lost all 24 flops and their trees to the flow's dead-logic removal, which
``flow/lib/keep.tcl`` now prevents. On the first layouts the placement's
repair had left 262 taps on buffered or inverted copies of their pins' nets.
The tree stage moved 273 taps onto the pins' nets, turned 12 tree gates
from XOR to XNOR or back where a copy was inverted, and fed 291 taps through
a buffer beside the pin, since their tree gates stood 40 um or more away;
without those buffers two ``A_DIN`` pins of a candidate bank read 0.94 ns of
slew against 0.595 ns. Global route moved one more tap and buffered three.
The check at the tree, global route and finish found every tap on its pin's
net.

Spare modules
-------------

54 modules of 16 cells with their tie cells, 1,134 cells and 12,541 um2, on
a 130 um grid over the logic band; the largest distance from a logic cell
to a module is 90.5 um (limit 100 um). The modules are listed in the
integration notes.
