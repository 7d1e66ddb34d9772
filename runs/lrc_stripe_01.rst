lrc_stripe run 01: first layout at the synthesized outline
===========================================================

Synthesis of the committed RTL at D = 48 gave 19,830 cells, 5,613 of them
registers, and 409,622 um2 of standard cells (905,465 um2 with the six
memories). At 62% of the core left after the macros and their halos, the
partition needs 409,622 / 0.62 + 571,774 = 1,234,000 um2, which at the macro
rows' width of 1,296 um gives a height of 952.56 um (252 rows). That is under
the 1,110 um that the 7 mm2 die admits, so D = 48 stands.

The outline holds the synthesized area at 62%, but scan flops (+14.5 um2 for
each of 5,613 registers), tie cells, the clock tree and repair raised the cell
area to 546,280 um2, or 82% of the free core. The run was taken to the end to
see whether that density routes on Metal2 to Metal4:

====================================  ==========================
figure                                run 01
====================================  ==========================
cell area after scan swap             529,133 um2 (80%)
cell area at the end                  546,280 um2 (82%)
global route overflow, first pass     4,108 tracks on 1,302 edges
global route overflow, final          0
tightest area                         118% of routable, 5% of die
router violations                     0
setup, slow (flow / sign-off)         +0.236 / +0.174 ns
hold, fast (flow / sign-off)          +0.036 / +0.025 ns
====================================  ==========================

It routed clean and met timing, so the outline was kept.

The first scan check after the tree found chains of 170 to 702 flops. The
repairs had put buffers and inverter pairs on the scan wires, and both the
checker and the lockup repair after the tree stopped at them. Both now walk
through buffers, inverters and delay cells.

Sign-off (timing and layout, with a scratch configuration) then failed on
four points, mended for run 02:

* 16 nets without parasitics: the scan output buffers were named
  ``scan_out[0]_scan_buffer``, which the timer took for a bus bit.
* ``scan_in`` ports reached scan flops without a buffer.
* clock slew of 199 ps at the typical corner on 12 lockup latches, placed
  beside the target flop but clocked from the source flop's leaf net.
* port budgets without ``[[timing.port]]`` entries in the configuration.

Both checks were seen to fail on bad inputs made from this run's DEF files.
With the pins ``cs_valid`` and ``scan_en`` swapped, the floorplan check
reports that the pins are not grouped in interface order (exit 1). With one
lockup latch cut out of its chain, the scan check reports::

    FAIL hop u_solver.fifo.slot[1][68]$_DFFE_PP_ -> u_front_end.u_window.window[1048]$_DFF_P_
    crosses from branch clkbuf_2_1_0_core_clk to u_front_end.u_window.u_window_gate.u_icg
    without a lockup

Not checked in this run: DRC, LVS, equivalence and the function checks.
