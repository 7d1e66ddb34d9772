Stuck-at patterns run 01
========================

Release 1.2 adds a stuck-at pattern set to the production test of release
1.1: the partition's 1.0 final netlist in its four instances under the top's
1.1 final netlist. The layout does not change. The patterns are made by the
project's pattern generator (``dft/``, see the tools' notes), proved in the
event-driven simulator on the final netlists, and handed off in STIL by
``make handoff``. Unless a run is named, the figures come from ``make atpg``
in the working build (seed 1, 8 threads), which took 72 s of wall time.

Test model
----------

The model is flat and is read from the final netlists, with each cell's
function from the kit's typical Liberty (``dft/model.py``). It has 808,484
primitive nodes in 69 levels. The scan cells are the pseudo inputs and
outputs, and the 40 chains are traced through the netlists from each
``scan_in`` to its ``scan_out``: 8 x 707 to 708 flops at the top and 8 x 701
to 702 in each partition, 28,113 scan cells and 190 lockup latches in all,
as the hand-off's scan definitions give them.

The constraints are in ``dft/test_constraints.txt`` and follow the test
protocol of the integration notes:

===========================  ================================================
item                         in the capture cycle
===========================  ================================================
``test_mode``                1 (also in shift)
``scan_en``                  0 (1 in shift)
resets                       ``core_rst_n``, ``cfg_rst_n`` and ``trst_n`` 1
``core_clk``, ``cfg_clk``    one pulse from one tester clock, in phase
``tck``                      held low, so the TAP holds its state
``scan_in``                  held 0
MBIST                        held idle: the controller's ``state`` and
                             ``bist_en``, and each collar's ``port_en``,
                             ``mode_next``, ``pin_en`` and ``pin_hold``
                             load their reset value 0 in every pattern
other inputs                 set by the pattern, held through the cycle
===========================  ================================================

X sources are the 768 SRAM output bits and the 104 non-scan flops (the TAP,
its status synchronizers and its reset synchronizer, all on ``tck``). The
netlists hold no other latch and no undriven net. A response bit whose good
value is X is masked. Outputs are strobed before the capture edge, and
``scan_out`` is compared only in shift. The lockup latches are modelled as
transparent, since each is open while its clock is low and so holds the
upstream flop's value at the edge; a lockup latch held by a stuck clock pin
keeps one value, so it counts as detected once both stuck values of its
output are detected by the chain test. The clock gates act as the netlist
wires them: a flop is clocked when its gate's ``GATE`` or ``SCE`` is high,
and ``SCE`` is ``test_mode``. A stuck-at of either value on a clock net
removes the pulse. Asynchronous clears act on the next state.

Faults and classes
------------------

Faults are stuck-at 0 and 1 on every pin of every cell of both levels, the
SRAM macros and tie cells included, and on the pins of the four partition
instances at the top: 997,958 faults. They are collapsed by equivalence
only (a net without fanout, a gate input at its controlling value, both
values on a clock net) to 702,879 classes. Uncollapsed figures weight each
class by its members, as in Heap and Rogers, "Generating Single-Stuck-Fault
Coverage from a Collapsed-Fault Set". A class belongs to the level of its
representative in the collapsed counts; every fault counts at its own level
in the uncollapsed ones.

The generator (``dft/atpg.cpp``) runs in this order:

#. UT: faults whose stuck value equals the constant that the tie cells force
   on the net, with every input unknown.
#. The chain test: the load and unload of every pattern. A fault is detected
   here if it changes the value that a scan cell takes in a shift cycle, or
   a scan output, for one of 512 random shift states (``DT by shift``).
#. Random patterns in batches of 64 with bit-parallel three-valued fault
   simulation and fault dropping, until a batch detects fewer than 32
   classes; 2,234 of 3,968 patterns were kept. Random coverage rises towards
   one minus the share of undetectable and random-resistant faults as a sum
   of decaying exponentials, as the paper that models the detectability
   profile as a series of impulse functions shows, so the last batches find
   little and the rest is left to SAT.
#. SAT on each remaining fault's cone, with CaDiCaL (Debian's
   ``libcadical-dev``), in a two-rail encoding of the same three values as
   the simulator. Test cubes are packed into batches of 64 and the rest of
   each pattern is filled at random. A fault aborted at 2,000 conflicts is
   retried at 50,000; none was left.
#. Classification of each fault that no capture pattern can detect: AU if
   SAT finds a test with the SRAM outputs free and their inputs observed, UB
   if it finds one with every constraint lifted as well (``test_mode``,
   ``scan_en``, the resets, the held clock and the MBIST registers free, the
   TAP's flops loadable and observable), and UR if it finds none then and
   none in shift. UB-CG counts apart the UB faults whose effect reaches an
   observed point only through a clock gate's enable. An undecided proof is
   ND.
#. Reverse-order fault simulation, which dropped 4,245 patterns to 2,601,
   and a final fault simulation in application order, which must detect
   every class detected before.

The random fill and every draw come from seed 1. A run at 4 threads gave the
same ``patterns.txt``, ``faults.txt`` and ``xcheck.txt`` byte for byte.

Results
-------

Test coverage is DT / (all - UT - UB - UR), fault coverage DT / all.

===========  ===========  =======  =======  ======  =====  =====  =====  ======  ==  ===========  =========  ==========
level        faults       all      DT       UT      UB     UB-CG  UR     AU      ND  DT by shift  test cov.  fault cov.
===========  ===========  =======  =======  ======  =====  =====  =====  ======  ==  ===========  =========  ==========
lrc_stripe   uncollapsed  761,760  695,016  26,356  5,452  304    4,832  29,800  0   208,276      95.89%     91.24%
lrc_stripe   collapsed    544,186  497,736  24,006  4,636  198    3,814  13,796  0   166,883      97.30%     91.46%
criffel_lrc  uncollapsed  236,198  225,608  5,998   4,248  8      336    0       0   53,695       100.00%    95.52%
criffel_lrc  collapsed    158,693  149,870  5,849   2,750  2      222    0       0   42,823       100.00%    94.44%
both         uncollapsed  997,958  920,624  32,354  9,700  312    5,168  29,800  0   261,971      96.86%     92.25%
both         collapsed    702,879  647,606  29,855  7,386  200    4,036  13,796  0   209,706      97.91%     92.14%
===========  ===========  =======  =======  ======  =====  =====  =====  ======  ==  ===========  =========  ==========

The goal of 98% is judged on the uncollapsed test coverage. The top's own
cells meet it. The partition misses it at 95.89%, and both levels together
at 96.86%, so both items stand in ``signoff/pending``. The only cause is the
SRAMs: every one of the 29,800 undetected faults that count is AU, and none
is aborted.

==========================================  ======  ==================================================
cause                                       faults  what they are
==========================================  ======  ==================================================
effect reaches only SRAM inputs             27,140  the macros' input pins, the tie cells on their
                                                    unused BIST and delay pins, and the buffers,
                                                    hold buffers and gates in front of the inputs
need a known SRAM output                    4,376   the macros' output pins, the map read registers
                                                    and the logic behind the read data
==========================================  ======  ==================================================

The counts are the gains of the observe and the control points below, which
were run one at a time, so 1,716 faults are in both rows.

Largest undetected groups, by cell and by hierarchy (uncollapsed, all AU,
all in the partition):

===============================  ======
cell                             faults
===============================  ======
RM_IHPSG13_1P_512x32_c2_bm_bist  4,864
sg13g2_buf_1                     3,880
sg13g2_a22oi_1                   2,880
RM_IHPSG13_2P_512x16_c2_bm_bist  2,288
sg13g2_buf_4                     2,144
sg13g2_buf_2                     1,872
sg13g2_sdfrbpq_1                 1,704
sg13g2_tiehi                     1,600
===============================  ======

=================================================  ======
hierarchy                                          faults
=================================================  ======
synthesized gates without a hierarchical name      7,776
``load_slew`` buffers of the layout flow           6,040
hold buffers                                       2,208
``rebuffer`` cells                                 2,200
``u_cand_banks.u_left_bank0`` and each other bank  1,884
``u_left_map.u_macro``, ``u_right_map.u_macro``    1,144
``u_left_map.a_dout_reg``, ``u_right_map...``      192
=================================================  ======

What-if runs
------------

Each run starts from the final classes, takes the AU and ND faults, and
makes patterns for them in a relaxed model with the same generator and fault
simulator. The gains are uncollapsed faults of the partition; the top gains
nothing.

==============================================  ======  ========  ====================  ============
what-if                                         faults  patterns  partition test cov.   both levels
==============================================  ======  ========  ====================  ============
(a) SRAM outputs controllable, inputs           29,800  178       100.00%               100.00%
observable, as a test-mode bypass
(b1) observe points on the candidate banks'     15,060  51        97.97%                98.45%
inputs
(b2) control points on the candidate banks'     2,792   11        96.27%                97.16%
outputs
(b3) observe points on the map macros' inputs   12,080  164       97.56%                98.14%
(b4) control points on the map macros' outputs  1,584   9         96.11%                97.03%
==============================================  ======  ========  ====================  ============

An observe register on the inputs of each macro (b1 and b3 together) would
take the partition past 98%. The bypass of (a) closes it.

Patterns and test time
----------------------

2,601 patterns. At the 25 MHz shift, the test takes patterns x (longest
chain + capture) = 2,601 x (708 + 1) x 40 ns = 73.8 ms, plus the last unload
(28.3 us) and the setup. The pattern file is 151 MB, and the STIL file of
the hand-off holds the same data.

Proof on the final netlists
---------------------------

The patterns were played on the top's final netlist with the partition's
final netlist in each instance, in the event-driven simulator, with the
kit's own cell models without specify blocks and the kit's SRAM models
(``make patterns-sim``, 4 threads). The testbench (``tb/scan_patterns_tb.sv``)
reads a cycle table written from ``patterns.txt`` by ``dft/cycles.py`` and
applies the protocol of the integration notes, Stuck-at patterns: reset,
each load through all 40 chains at 40 ns, a settle cycle with ``scan_en``
low, one capture at 20 ns and the unload during the next load, comparing
every unmasked bit of ``scan_out`` and of the outputs.

=================  ==========================================================
run                result
=================  ==========================================================
all patterns       PATTERNS PASS 2601 patterns, 71,774,595 bits compared,
                   1,847,418 tester cycles, 398 s
cross-check        200 faults, 200 agree (168 detected by the simulator, 32
                   not), 0 disagree, the first detecting pattern the same
                   for all 168; 332 s on 4 runs of 1 thread
flipped bit        a copy of ``patterns.txt`` with one expected ``scan_out``
                   bit changed fails at that bit (pattern 1, cycle 100,
                   ``scan_out[20]``)
planted DT fault   fault 390 (``_21324_`` pin B1 stuck at 1) fails the run,
                   first at pattern 14, as the generator predicts
=================  ==========================================================

The coverage is counted on every fault, not estimated from a sample. The
cross-check draws 200 collapsed faults at random (seed 1) from all
classes, 168 detected and 32 not (10 UT, 5 UB, 1 UR, 1 AU and 15 DT faults
that only patterns outside the subset detect). Each is planted in its own
copy of the netlists by ``dft/plant_fault.py``, an input pin tied or the
net of an output pin held, and run on the first 64 patterns and 64 drawn at
random, stopping at the first mismatch. The generator's verdict on the same
128 patterns comes from its fault simulator without dropping. The coverage
above is stated with this agreement.

Shift and capture power
-----------------------

The earlier test-mode drop run (Test-mode IR drop run 01) toggled every
scan flop in half of the shift cycles. The patterns fill every free bit at
random from the seed, and ``make patterns-power`` measures their rates from
``patterns.txt``, an unknown expected bit counting as one half:

===========  ==============  ============  =======
chains       shift, mean     busiest load  capture
===========  ==============  ============  =======
partition    0.4823          0.5133        0.4079
top          0.4921          0.5172        0.0616
===========  ==============  ============  =======

The mean stays under 0.5, but the busiest single load (u_stripe2 in pattern
2398, and the top in pattern 2241) shifts above it. A load lasts 28 us, long
enough for the grid to carry it as a steady current, so the shift drop was
run again at each level's busiest-load rate, with everything else as in the
earlier run, at 1.25 times the power:

===========  ===  ================  ===========  =====
level        net  power at 1.25x    drop         limit
===========  ===  ================  ===========  =====
lrc_stripe   VDD  30.65 mW          0.213%       0.4%
lrc_stripe   VSS  30.65 mW          0.188%       0.4%
criffel_lrc  VDD  142.97 mW         0.703%       1.6%
criffel_lrc  VSS  142.97 mW         0.758%       1.6%
===========  ===  ================  ===========  =====

The capture cycle at 20 ns, at the typical corner, with the flops' outputs
at the measured capture rates and the logic taking its activity from them,
takes 41.17 mW in a partition and 178.28 mW at the top with its four
partitions (51.47 and 222.85 mW at 1.25 times, static drop 0.273% and
1.133% on the worse net). The fall of ``scan_en`` into the settle cycle is
not priced, ``tck`` is priced at its constrained period although the patterns
hold it, and the macros' read data is taken to change in half of the
cycles.

Not done
--------

* No transition or path-delay faults, and no compression: the 40 chains are
  loaded directly.
* No RAM-sequential patterns, so the AU faults stay undetected.
* The fault simulator and the SAT encoding share the model's reading of the
  Liberty. The event-driven proof reads the kit's own cell models instead.
* The 512 shift states of the chain test are random, not the states of the
  actual loads. The cross-check is the evidence that this holds.
* The lockup latches' transparency and the clear acting on the next state
  are model choices; a stuck-open lockup latch is a hold-time fault, which a
  zero-delay simulation cannot show.
* The settle cycle and the tester edges are argued from the port budgets of
  shift and capture, not timed: no mode of the constraints times the fall of
  ``scan_en`` into a capture, and the first shift edge after a capture comes
  35 ns after it, not 40.
* The STIL file was read back against ``patterns.txt`` and parsed by a
  second parser, but not simulated itself.
* Faults on the partition instances' own pins cannot be planted by
  ``dft/plant_fault.py``; none was drawn. ``make ci`` runs the first 4
  detected and the first 4 undetected faults of the sample, not a draw.
