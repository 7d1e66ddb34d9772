Integration notes
=================

Criffel-LRC is delivered as one hardened block, ``criffel_lrc``, that
contains four placed and routed copies of the partition ``lrc_stripe``. The
chip sees only the top level's ports, which are listed in the interface document.

Views
-----

``make handoff`` builds every view from the checkout into ``build/handoff/``:

==============  ==========================================================
view            content
==============  ==========================================================
GDS             ``criffel_lrc.gds`` with the partition and the kit's SRAMs
                merged in
LEF             abstract of ``criffel_lrc`` with supply pins on TopMetal2
Liberty         timing views at the slow, typical and fast corners, each
                written in its own session
netlist         final Verilog netlists of ``criffel_lrc`` and ``lrc_stripe``
SPEF            extracted parasitics of both levels at each corner
SDC             one constraint file per mode (func, mbist, shift, capture)
==============  ==========================================================

The partition's own LEF, Liberty and GDS are part of the hand-off because the
top's netlist instantiates it.

Clocks and resets
-----------------

``core_clk``, ``cfg_clk`` and ``tck`` are independent and asynchronous to one
another. The block synchronizes every crossing itself, so the chip must not
add timing relations between them. Each reset can be asserted at any time;
its minimum length and effect are given in the interface document, Resets.
``core_rst_n`` must also be asserted after an MBIST run before the datapath
is used again.

Test
----

The block has 40 scan chains: ``scan_in[7:0]`` and ``scan_out[7:0]`` are the
top level's own chains, and ``scan_in[8k+15:8k+8]`` with
``scan_out[8k+15:8k+8]`` are the eight chains of partition ``k``. In shift
mode ``test_mode`` and ``scan_en`` are high, and every clock runs at 40 ns; in
capture mode ``scan_en`` is low and the clocks run at 20 ns. ``test_mode``
selects every reset pin directly and opens every clock gate. The TAP
registers are not on any chain, so the TAP can run MBIST while the chains are
idle.

MBIST is started with the TAP instruction MBIST_START and read back with
MBIST_STATUS, as the interface document, TAP, describes. It needs ``core_clk`` at
its functional period and the datapath idle.

Floorplan
---------

The block's outline, pin sides and keep-out are set in
``flow/criffel_lrc/floorplan.tcl``. Census pins are on the west edge, map
pins on the east edge, and the register port, TAP, scan, test, clock and
reset pins on the south edge. The process-monitor keep-out (160 x 160 um,
centred 50 um east of the vertical centre line, lower edge 400 um above the
south edge) holds no cells and no wiring on Metal1 to Metal4. The chip may
route over it on Metal5 and above.

Power
-----

The supply enters at six TopMetal2 pins per rail, three on the north edge
and three on the south edge. The chip's grid must join each of them. The
static drop inside the block is held to 1.6% of the supply at the top level
and 0.4% in a partition, at 1.25 times the heavier of full-rate operation and
MBIST on every macro, so the chip's own grid must account for the rest of
its budget from the taps outward.

Fill
----

The block's rows are closed with the kit's filler cells, but the block
carries no metal, poly or active fill. The chip's fill step must fill it
like the rest of the die, and the density rules are judged on the chip. They
were not run on either level of the block.
