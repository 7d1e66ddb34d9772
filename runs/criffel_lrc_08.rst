criffel_lrc run 08: the top level on partition run 06
=====================================================

Run 08 is the top level built on the views of partition run 06 (the MBIST
port change of commit ``2181248``). The top's RTL, flow and constraints are
those of run 07 but for one change to the scan stitcher.

Chain end
---------

The first build, in a clean checkout of commit ``9f0b49e``, stitched chain 0
to end on ``u_reg_port.u_ack_sync.sync_stage2``, the second stage of a
cfg_clk synchronizer, and sign-off's crossings check failed::

    FAIL  crossings    10 of 15 items passed, 95 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reg_port.u_ack_sync.sync_stage2 (cfg_clk) to scan_out[0] (core_clk).

Run 07's chain 0 had ended on ``u_reg_port.state``, another cfg_clk
register, which a crossing entry listed. Which register ends a chain had
been left to the placement order, apart from synchronizer first stages and
unreset registers. The stitcher now also walks each candidate's clock pin
back through buffers and clock gates to its port, and ends a chain only on
a register clocked from ``core_clk``, the clock that times ``scan_out`` in
func and mbist. The entry for the old chain end is removed. The second build
(commit ``22562f7``) passed crossings with 14 of 14 items; the partition's
final DEF was byte-identical.

Figures
-------

From the clean run of ``22562f7`` (sign-off command, ``make
criffel_lrc-flat-timing`` and ``make hold-share``):

=====================================  ================================
figure                                 value
=====================================  ================================
cells, synthesized                     26,068 (5,765 registers); 26,064
                                       as sign-off counts them
placed cells, final                    32,679, with 828 antenna cells
standard-cell area, final              602,736 um2 (run 07: 589,245)
wire length                            2,750,962 um (run 07: 2,659,190)
global route                           9,182 tracks over the adjusted
                                       capacity, every edge with free
                                       tracks
router violations                      0
setup, sign-off, slow                  +0.169 ns (run 07: +0.872 ns)
hold, sign-off, fast                   +0.062 ns
setup, flat, slow                      +0.231 ns
hold, flat, fast                       +0.044 ns
skew, flat                             0.625 ns slow, 0.264 ns fast
boundary spread, flat, worst           0.196 ns slow, 0.093 ns fast
hold buffers                           829, 1.85% of cell area
                                       (run 07: 312, 0.49%)
power at the workload                  200.8 mW
IR drop at the workload                0.842% (limit 1.28%)
=====================================  ================================

Sign-off's worst setup path runs from the seam resolver's counter
``u_seam.count[4]`` into ``u_seam.g_lane[1].u_lane.l1_partner[5]``, with
single-drive cells (``a22oi_1``, ``nand4_1``) on 48 to 72 fF of wire and
slews of 0.9 to 1.3 ns. It meets the period with 0.169 ns to spare.

Hold buffers
------------

Of the 829 hold buffers, 28 come from the repair after the tree and 801
from the repair at global route. Their loads are mostly the output
arbiter's word registers (334) and the seam resolver's registers (160),
which the partitions drive. The clock balance after detailed routing found
each partition's clock pin 0.165 to 0.217 ns early at the slow corner (run
07: 0.157 ns) and added five buffers there, so until then those paths see
the partitions launch early. The repair at global route runs before the
balance. The share stays under the 2% limit.

Two runs put buffers at the partitions' clock pins right after the tree,
before any repair, measured on estimated wires with the same gap as the
stage after routing, and were rejected:

* ``criffel_lrc_08a``: a buffer while the gap exceeded half a buffer's
  delay (0.14 ns). The estimates read gaps of 0.196 to 0.265 ns, and eight
  buffers (two at each partition) brought them to -0.050 to
  +0.010 ns. Global route then needed 326 hold buffers (42 endpoints). After
  routing, the gaps read -0.027 to -0.077 ns, every partition late; the
  boundary spread rose to 0.254 ns at the slow corner, over the 0.2 ns
  limit, and flat setup fell to +0.094 ns.
* ``criffel_lrc_08b``: a buffer only while the gap exceeded a whole buffer's
  delay, so that no partition ends up late. One buffer at each partition
  left estimated gaps of 0.074 to 0.131 ns, and global route needed 859
  hold buffers (129 endpoints), 310 of them again before the output
  arbiter's word registers. Not routed.

So the boundary accounts for the buffers only where the partitions end up
late, which the spread limit forbids; with the gap that the spread allows,
the count did not fall. The layout of run 08 stands, and the share is listed
as a weakness in the README.
