criffel_lrc run 06: sign-off's electrical and antenna checks
============================================================

A partial sign-off (timing, macros, grid, routing, antenna, placement) of the
centred floorplan failed four items, each of which the flow's own checks had
passed:

* antenna: a net into ``u_stripe3/cfg_tolerance`` at a ratio of 306 (limit
  200). The router reported 52 partition inputs without antenna gate area in
  the abstract and left them unguarded.
* electrical: the shared scan script's port buffers are kept from repair and
  drove wires of 1 to 2 mm, with slews of 2.66 to 2.74 ns at the far end
  (limit 2.507 ns); one hold buffer drove 11 loads (limit 8).
* slack: one spine path missed setup by 0.104 ns at the slow corner, where
  sign-off extracts 1.12 times the nominal RC that the flow repairs with.

Fixes: a diode on every partition input before global routing (704), antenna
repair at a 10% margin before detailed routing, repeaters every 400 um on the
scan port wires, a fanout limit of 8 for repair, 25% slew and load margins,
0.15 ns of setup margin, and a scan port budget in the functional modes of a
fifth of the period, as the flow uses.

=========================  ============  ============
sign-off item              before        after
=========================  ============  ============
antenna                    fail (306)    pass
electrical                 fail          pass
setup slack, slow          -0.104 ns     +0.247 ns
hold slack                 +0.058 ns     +0.060 ns
=========================  ============  ============

Not run in sign-off: function, logic, power, ir, drc, lvs and levels. The
drop was estimated in the flow only (0.83% VDD, 0.96% VSS at the workload).
