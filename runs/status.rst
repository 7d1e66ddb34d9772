Status
======

This page holds the detail behind the README's status: what is closed, what
was left as it is and why, and the changes made after each RTL freeze. Main
holds release 3.0 with the changes after its tag (below). Its figures come
from its clean-checkout run (``runs/signoff_11.rst``) with the layouts of
``runs/criffel_lrc_13.rst`` and ``runs/lrc_stripe_09.rst``, the patterns
of ``runs/atpg_06.rst`` and the power record ``runs/power_03.rst``. The
figures of release 3.0 (tag ``v3.0``) come from ``runs/signoff_10.rst``
with the layouts of ``runs/criffel_lrc_12.rst`` and
``runs/lrc_stripe_08.rst``, the patterns of ``runs/atpg_05.rst`` and the
power record ``runs/power_02.rst``. The figures of the 3.0 base come
from ``runs/signoff_09.rst`` with the layouts of
``runs/criffel_lrc_11.rst`` and ``runs/lrc_stripe_07.rst``, the patterns of
``runs/atpg_04.rst`` and the power breakdown of ``runs/power_01.rst``. The
figures of release 2.1 come from its clean-checkout run
(``runs/signoff_08.rst``) and ``runs/criffel_lrc_eco2.rst``; those of
release 2.0 from ``runs/signoff_07.rst``, with the layouts of
``runs/lrc_stripe_07.rst`` and ``runs/criffel_lrc_10.rst`` and the patterns
of ``runs/atpg_03.rst``. Those of release 1.0 come from
``runs/signoff_04.rst``, of 1.1 from ``runs/signoff_05.rst`` and
``runs/criffel_lrc_eco1.rst``, and of 1.2 from ``runs/signoff_06.rst``,
unless a run is named.

After release 3.0
-----------------

Main is not tagged. It keeps the ports, registers, clocks, modes, macros,
the top's outline, ID (0x4C524330) and IDCODE (0x34C52001) of release 3.0.

* An MBIST start that reaches the core at the edge at which a census word
  is taken is refused, as a start during a row is, and the census port
  closes at the edge at which a start is taken (``574602e``). In 3.0 the
  port closed one edge later, and a start could run with up to two words
  of a new row taken and lost. ``make bench`` sweeps 28 starts across a
  row's first words (``tb/mbist_census_tb.sv``); on the 3.0 RTL it fails
  on 7 of them, on main 13 starts run with no word taken and 15 are
  refused with their rows whole.
* The partition's height again follows its cells: 960.12 um puts the
  synthesized cells and spares at 61.57% (62.03% one row shorter), where
  3.0 kept the 979.02 um of 2.0 (58.9 to 59.4%). The floorplan check holds
  the starting utilization to 62% within a row, and CI's
  ``lrc_stripe-floorplan-control`` sees it fail on 4% less cell area. The
  top's die, set by its own rule, is unchanged.
* The port-register window no longer takes a delay that passes the latest
  register, and the top's routed balance delays the top's boundary leaf
  groups that routing left over 0.17 ns ahead of their side's latest
  (``5c2169e``).
* No lockup latch follows a synchronizer's first stage: the stitch keeps a
  first stage from closing a branch's run, and after the tree a same-clock
  flop that the tree moved to another branch joins the first stage's
  branch (``6d103f1``).
* Every clock gate is open while its reset is asserted (``8259a03``), and
  an assertion checks that out of reset it opens with its enable alone
  (``d2d302c``, with a control in ``make bench-controls``). A reset net
  that starts low in simulation never falls, so registers with an
  asynchronous reset behind a shut gate kept their start state through
  the reset; from two of ten random starts of ``make bench-starts`` the
  first row came out wrong, on the RTL of release 3.0 too. The assertion
  takes the reset as sampled at the edge, and the MBIST controller's early
  stop takes a start as its state machine does, so that the four-state
  runs stay known (``e7dc430``).

Weaknesses of main
------------------

* The MBIST start sweep runs with the bench's fixed clocks (``core_clk``
  8 ns, ``tck`` 50 ns), so the phases between the TAP's request and the
  core's edges are those that the 28 offsets give; it is in ``make bench``
  and CI, not in the sign-off's bench, whose list is locked.
* The routed top-edge step judges each side on its own; a register that
  stands on two sides can pass the other side's latest, which a second
  round takes up.
* A flop that joins a synchronizer stage's branch after the tree moves to
  another leaf of the same clock, which timing repair then covers.
* ``make bench-starts`` is not part of CI or ``make signoff``; the
  sign-off's gate-level runs start from three random states.
* ``patterns-xcheck`` fails: of 200 sampled faults, one
  (``u_stripe2/_17663_``, S stuck at 0) reaches a scan output only as an
  unknown, which the simulator counts as a detection and the pattern
  generator does not (``runs/atpg_06.rst``). The check and the generator
  were left as they are.
* The chip draws 4.1 mW more than release 3.0 in the workload run, all of
  it in the clock network; the partition's tree is 0.29 ns longer at the
  slow corner. Which change gave the longer tree was not traced
  (``runs/power_03.rst``).
* The gate assertion catches an inverted reset term in the RTL bench, but
  the sign-off's mutant runs simulate a netlist without assertions, so the
  top's mutant 96 survives there.
* Sign-off 11 stopped twice (``unit``, on the new assertion, and ``atpg``,
  on a missing library of this machine) and was finished in the same
  build, at the commit that mended the first, with ``--release`` at that
  commit; it was not run again whole.

Weaknesses of release 3.0
-------------------------

As found in release 3.0. In main the routed balance also trims the top's
side of each edge, the top's global route ends with no gcell edge over its
derated capacity (the partition's with one), and the mutants and the
sign-off's stop are main's own (``runs/signoff_11.rst``); the other items
stand.

Release 3.0
-----------

* The top's register banks sit behind 57 clock gates, and 5,267 of its
  5,876 flops are gated. In each partition 33 more gates cover the solver
  (one gate over its whole branch while it has no row or command, and gates
  below it by stage, pass and unit), the port registers, the front end's
  sequencing and the SRAM wrappers' read-data registers, which MBIST clocks
  on every read at the macro; 5,222 of 5,699 flops are gated. Every gate's
  test enable is ``scan_en``.
* The solver reads a partner's candidate and right-map entry only where its
  decision can use them, and leaves out a later-pass left-map write that
  equals the entry read in the same pass. The right banks' duty fell from
  0.34 to 0.46 to 0.21 to 0.29 and the left maps' write duty from 0.62 to
  0.33 in the workload run.
* Assertions check that each gate is shut while its unit has no work, that
  MBIST reads reach the read-data registers, that every first-pass update
  writes the left map, that a write is left out exactly when it changes
  nothing, that no suppressed read's data is used, and the loop's four
  cycles on each update's own token. Each fires on a planted fault
  (``make bench-controls``, run by ``make signoff``).
* The clock flow holds each level's port registers to a window of about
  0.08 ns after the tree, trims each partition's clock pin with stages
  sized from buffers and delay cells, adds a leaf buffer where a lockup
  latch finds no room, and keeps the tool's own tree buffers after a
  what-if on their power (``runs/clock_tree_01.rst``). The flat boundary
  spread is 0.168 ns at worst against the goal of 0.18 ns.
* The chip draws 126.9 mW in the workload run, 109.9 mW in the paced run and
  24.3 mW idle, against 206.9, 190.8 and 116.9 mW in the base and goals of
  170, 150 and 50 mW (``runs/power_02.rst``). The partition's sign-off
  power is 28.3 mW (goal 35) and the top's sign-off sum 123.7 mW (goal
  170); the power breakdown fails on a chip figure over its goal.
* The partition keeps the outline of 2.0, which the smaller 3.0 cell area
  would have shrunk, and the make include stops the layout if the cells
  would need more.

Weaknesses of release 3.0
-------------------------

* Most gate assertions restate their gate's enable from the unit's own
  signals. They catch an enable that is held open or changed, but an enable
  that is loose in the same way as its assertion would pass. Only the
  census FIFO has an assertion that the written entry's gate is open;
  elsewhere a missed load is left to the benches' function checks.
* Nothing fails if the solver stops suppressing reads: the assertions check
  that no suppressed read is used, not that every droppable read is left
  out, and a mutant that reads more only costs power. The monitor's counts
  in Power run 02 show the suppression at work.
* The census input gate takes ``cin_valid`` from its port, and several
  enables cross the partition edge from port registers, so those gates'
  enables have less time than a register-to-gate path in the same unit.
* Some enables open more often than their registers load: a FIFO entry's
  gate on a word that is then dropped, the output register's gate while
  ``mo_ready`` is low, and the statistics gate for a whole output pass.
* Global route of both levels ended with one (partition) and two (top)
  gcell edges over their derated capacity, with free tracks beside them,
  where the base had none; detailed routing ended without violations.
* The port register window holds at the tree, but routing widens the top's
  gated and ungated boundary registers by up to 0.07 ns; no trim works on
  the routed wires beyond resizing the partition pins' stages.
* The cheaper partition trees of the what-if (buf_2 leaves, sizes 4 to 16)
  broke the observe-tap step, so the partition keeps the tool's own tree.
* The top's ECO reads the scan inputs' minimum delay 0.1 ns earlier than
  the constraints give, because flat timing counts the port budgets from
  both levels' mean clock arrival and the flow from the top's alone.
* The controls of the new assertions build their benches from the unit
  benches or without C++ optimization, and CI does not run them; ``make
  signoff`` does.
* Sign-off's mutants: partition survivors 3, 10, 11, 24, 96 and 99 (26 of
  30 and 18 of 20 caught, at the bar of 26) and top survivors 13 and 110;
  their reasons are in ``runs/signoff_10.rst``. Four of the partition's
  change only power or nothing at the outputs.
* Carried over from the base: the top's DRC is flat and takes over an hour
  without a passing partition run in ``build/signoff``; the set-wins-over-
  clear rule of STATUS[11] is confirmed by an RTL probe alone; the power
  check's pricing of holding registers and of the 1P SRAMs; density rules
  and metal fill were not run.
* Sign-off 10 stopped once in ``atpg-control`` on the pattern report's
  handling of faults at a partition's pins, and was finished at the
  commit that mended it in the same build, not run again whole.

The 3.0 base
------------

* ``STATUS.LINE_OVERRUN`` is RTL of the seam resolver and the register file
  (``ec072f7``), by the rule of release 2.1, with a scan flop of its own.
  ID reads 0x4C524330 and IDCODE 0x34C52001 from the revision pairs. The
  partition's RTL is unchanged, and its final DEF equals that of 2.0.
* The 2.1 ECO's targets, patches and configuration left main
  (``9eba05c``); tag ``v2.1`` builds release 2.1 in a checkout of its own.
* The top's global-route overflow, 9,230 since 1.x, is 0: the stacks from
  the Metal1 rails to the TopMetal1 straps took half of the spine's
  vertical tracks, and now have two cuts (``runs/criffel_lrc_11.rst``).
* The testbench carries the 2.1 tests with the base's ID and IDCODE, the
  paced run (rows 3,707 cycles apart) and the idle run, which are in
  ``make bench`` since the sign-off list has no free place, and controls
  that fail the overrun run without the flag's set term and the paced run
  with a wrong gap.
* The power of the base is broken down by group, unit, SRAM port and clock
  gate for the workload, paced and idle runs (``runs/power_01.rst``).
* CI runs the function checks beside the two levels' layouts.

Weaknesses of the 3.0 base
--------------------------

* ``u_stripe2``'s boundary spread is 0.198 ns at the slow corner against
  0.2 ns. Routed wires made the partitions 0.05 to 0.08 ns later than the
  tree's estimate, and the balance after routing can delay a partition but
  cannot take delay away, so the tree aims 0.07 ns early; ``u_stripe2``
  still needs two delay buffers there.
* The lockup placement after the tree stops when every leaf of a small
  branch already drives eight loads. A derating change read by the placer
  met it once (``runs/criffel_lrc_11.rst``, attempt 2), on a ``cfg_clk``
  branch.
* The top's DRC reads the partition as a checked black box only when the
  partition's own sign-off run on the same GDS stands in ``build/signoff``;
  without it the whole die is checked flat, and the kit's extra rules ran
  for over an hour without an end in the working build, where they were
  stopped.
* A STATUS clear that meets a set in the same cycle is confirmed by a probe
  in RTL runs alone (``make bench``); the sign-off runs and netlist runs go
  without the probe, and a netlist in which the clear won would pass them.
* Top mutants 15, 21 and 106 and partition mutants 4 and 96 survive, as in
  2.0 and 2.1 (below). No sign-off mutant fell on the new flag's logic.
  Thirteen hand-made faulty copies of it (not committed) each fail ``make
  bench``: ten fail the overrun run, a 12-bit compare fails the stalls run
  of seed 1, a clear that ignores the address fails since the overrun run
  also writes bit 11 to CONFIG and other addresses, and a clear that wins
  over a set fails only by the probe.
* The power figures rest on the sign-off's power check, which prices a
  holding register's clock pin as if D and Q were independent and takes
  the 1P SRAMs' write and read enables as independent; the record gives
  both sizes. Glitch power and the slow and fast corners are not measured.
* Density rules and metal fill were not run at either level.

Release 2.1
-----------

* ``STATUS.LINE_OVERRUN`` and ID 0x21 by a metal-only ECO on the routed 2.0
  top through 16 cells of spare modules 59, 46 and 47; no cell added,
  removed or moved, 54 nets rerouted of 55 changed, masks Metal1 to Metal4
  and Via1 to Via3 of the top cell only.
* ``criffel_lrc_eco2``: SIGNOFF PASS from a clean checkout, then with
  ``--release``; ``lrc_stripe`` and ``criffel_lrc`` (2.0) SIGNOFF PASS in
  the same run; ``signoff/pending`` is empty.
* Every check of the project's own on the 2.1 netlists passed
  (``runs/signoff_08.rst``), the 2.1 patterns included.
* Top mutant 101 is now caught: the sign-off benches of 2.0 and 2.1 arm a
  memory fault in stripe 0 as well. The 2.0 bench's fault-free ``mbist``
  run became that run, since sign-off takes at most 12 runs, and the 2.1
  bench's ``stalls`` run with seed 2 gave its place to ``overrun``; ``make
  bench`` and ``make eco2-bench`` still run both.
* The 1.2 tag was rebuilt and signed off (``runs/rebuild_v12.rst``).

Weaknesses of release 2.1
-------------------------

* A STATUS clear that meets a set in the same cycle is checked at the ports
  only as a consistent outcome of a sweep; the same cycle is confirmed by a
  probe in RTL runs alone. A netlist in which the clear won would pass the
  netlist run.
* The new logic sits behind the flag's non-scan spare flop: of its 124
  faults 4 are detected, 3 tied, 115 blocked and 2 redundant. Its function
  rests on the functional testbench.
* No sign-off mutant fell on the new logic in its draw; nine hand-made
  faulty copies of the patched RTL each failed the overrun run.
* Top mutants 15, 21 and 106 and partition mutants 4 and 96 survive, as in
  2.0 (below).
* The ID[0] wiring keeps a dangling Metal2 and Metal3 stub over the tie-low
  cell, whose via was dropped.
* CI took 46 minutes beside the clean run, over its aim of 30.

Release 2.0
-----------

* A new base of both levels, built again from the RTL, with D = 48, the
  macros, clocks, modes, ports, pin sides and the 1.1 function unchanged.
  The RTL changes, each in its own commit: ``STATUS.MBIST_FAIL`` in the RTL
  (``0fba1d4``), the clock gates' test enable on ``scan_en`` (``0b4893f``),
  observe registers at all 24 SRAMs (``6a25882``), read-side control on the
  candidate banks in test mode (``4dbb079``), the revision pairs
  (``8d78142``) and the solver's assertions guarded by a reset that has
  acted (``17adca3``).
* ``lrc_stripe`` and ``criffel_lrc``: SIGNOFF PASS at both levels from a
  clean checkout by ``make signoff``, then with ``--release``;
  ``signoff/pending`` is empty. The kit's extra DRC rules ran and passed at
  both levels in ``make signoff``.
* Stuck-at test coverage 98.59% in the partition, 100.00% in the top's own
  cells and 98.92% in both, uncollapsed, against 98%; the faults of spare
  cells and revision pairs are counted apart (``runs/atpg_03.rst``). The
  tap plan came from the what-ifs of ``runs/atpg_02.rst``.
* All patterns pass on the final netlists in the event-driven simulator by
  the scan protocol, 200 sampled faults agree with the generator, and the
  controls fail as they should. The STIL's waveforms come from
  ``constraints/tester.tcl``, the same file that sets the shift and capture
  clocks and port budgets of the top's constraints.
* The scan shift through all 40 chains, March C- through the TAP, and the
  fault runs with the flag word and STATUS[10] pass on the final netlists.
* Flat timing of both netlists: setup, hold, skew (0.626 ns slow) and the
  boundary spread (0.185 ns slow) meet their limits, and the rise of
  ``scan_en`` into shift and its fall through the settle cycle into capture
  are timed from the tester's edges.
* Spare modules: 54 in the partition and 110 at the top, every logic cell
  within 90.5 um of one; the integration notes list them and the revision
  pairs by instance name.
* All 15 runs of ``make bench`` pass from ten random start states and from
  all ones (``make bench-starts``, 165 runs, on commit ``a0eb55b``).

Weaknesses of release 2.0
-------------------------

* Partition mutants 4 and 96 survive its own bench. Mutant 4 holds the
  right map's port-A enable high outside hold cycles: the extra reads change
  no output, and the kit's model flags none. Mutant 96 lets the solver
  accept a command while busy, which the interface forbids and an RTL
  assertion reports.
* Top mutants 15, 21, 101 and 106 survive the top-level testbench. 15
  changes a bit of a right pixel's second-best entry, which the candidate
  memory stores and nothing reads. 21 leaves a map's read register
  unreset, and every read loads it before its value is used. 101 holds a
  collar's port enable low in stripe 0; it shows only on a faulty memory,
  and the sign-off bench arms its one memory fault in stripe 3 (``make
  mbist-faults`` arms faults in every stripe). 106 lets the solver's side of
  a full candidate bank win while the solver works on the other bank; the
  front end never writes a full bank.
* The plan put a false path on the observe flops' data pins in func and
  mbist. There, case analysis holds their clock gate shut, so the timer
  propagates no clock to them and checks none of those pins; the false path
  matched no path, the sign-off's exceptions check rejected it, and the
  constraints carry none. The ``observe_held`` assertion, seen to fire on a
  copy that opens the gate (``make observe-assert-control``), is the guard.
* Repair at placement, the tree and global route buffers and inverts copies
  of the SRAM pins' nets, so the observe taps are moved back onto the pins'
  nets after each repair (12 tree gates turned from XOR to XNOR or back),
  and 291 of the 294 taps are fed by a buffer beside the pin, because the
  placer put their tree gates 40 um or more away. The buffers take about
  2,600 um2 of the partition. Trees grouped by pin position would need
  fewer.
* The partition bench's observe test raises ``scan_en`` for two cycles,
  which in a netlist with chains shifts every register, and then resets the
  core; the RTL has no chains, so it cannot show the shift itself.
* The equivalence proofs do not pair registers one to one. They hold the
  outputs and macro pins equal from any power-up with ``scan_en`` low, and
  leave glitches on clocks and resets unjudged. Spare cells are removed
  from both netlists before the proofs. In the sign-off's own rtl check of
  the partition, 79 of 17,971 compare points rest on 20,000 random cycles
  rather than a proof; the project's proof of the same netlist against the
  RTL (``make lrc_stripe-rtl-equiv``) is complete.
* The drop runs in shift and MBIST solve the grid in openroad, because the
  router's own solver gave a Metal1 rail ten times its resistance
  (``runs/ir_modes_01.rst``). They are static, at the typical corner.
* Density rules and metal fill were not run at either level.
* The standalone hand-off constraints lose the clock-reconvergence credit on
  output paths, so they read some output paths worse than the project's
  constraints; they are never optimistic.
* The 1.x releases were not rebuilt from their tags in this release; the
  README gives the procedure, and each tag's own records are its evidence.
  Only the lock check of a ``v1.2`` checkout was run: beside the 2.0 locked
  limits it fails on ``signoff/lrc_stripe.limits.toml``, and in a folder of
  its own it has nothing to compare.
* The chain test of the pattern generator detects faults in 512 random
  shift states rather than the loads' own states; the sampled cross-check is
  the evidence. A stuck-open lockup latch counts as UR. The STIL file is
  read back and parsed by a second parser but not simulated itself.

The weaknesses of release 1.x below that 2.0 removes: no spare cells, no
register that tells the releases apart, STATUS[10] only by an ECO with one
armed fault in the sign-off bench, seeds 4 and 5 of the bench stopping on
solver assertions, the coverage short of 98%, and the fall of ``scan_en``
into capture argued rather than timed.

RTL freeze of release 2.0
-------------------------

The 2.0 RTL is frozen from commit ``02a7868``, on which both levels were
first routed in full. No change to ``rtl/`` has been made since.

Release 1.2
-----------

* 2,601 stuck-at patterns for the partition's 1.0 netlist in its four
  instances under the top's 1.1 netlist, made by the project's pattern
  generator from the final netlists (``runs/atpg_01.rst``).
* Every pattern passes on the final netlists in the event-driven simulator
  with the kit's cell models, by the scan protocol. 200 sampled faults, each
  planted in a copy of the netlists, agree with the generator's verdict, and
  a flipped expected bit and a planted detected fault fail the run.
* Stuck-at test coverage 100.00% in the top's own cells, 95.89% in the
  partition and 96.86% in both, against the goal of 98%. The two misses
  stand in ``signoff/pending``. Every undetected fault that counts is AU
  (29,800, all in the partition), and none is aborted.
* ``make handoff`` writes the patterns in STIL, read back against the
  patterns file, with the pattern count and the test time (73.8 ms at the
  25 MHz shift) in the manifest.
* The busiest load of the patterns shifts at 0.513 (partition) and 0.517
  (top), above the 0.5 of the earlier drop run. The shift drop at that rate
  and 1.25 times the power is 0.213% in the partition and 0.758% at the top,
  within 0.4% and 1.6%.

Release 1.1
-----------

* ``STATUS.MBIST_FAIL`` (bit 10) was added by a functional ECO on the routed
  1.0 top level: ten gates, 36 nets rerouted, no 1.0 cell moved or removed,
  ports, pins, outline and clock tree unchanged (``runs/criffel_lrc_eco1.rst``).
  The partition is the 1.0 partition.
* The ECO's configuration, ``signoff/criffel_lrc_eco1.toml``, includes the
  locked top limits unchanged, freezes the 1.0 layout and runs the kit's
  extra DRC rules.
* The ECO netlist is proved equal to the patched RTL and to the patched RTL
  resynthesized, golden x free. The new test passes in the sign-off bench
  and gate simulation, and the scan shift, March C- through the TAP and a
  fault run with the flag word and STATUS[10] pass on the ECO netlist.

Release 1.0
-----------

* ``lrc_stripe`` and ``criffel_lrc``: SIGNOFF PASS at both levels, also
  with ``--release``, from a clean checkout of the release commit by ``make
  signoff`` (``runs/signoff_04.rst``). ``signoff/pending`` is empty.
* The partition's own testbench, driven at the partition's ports and
  checked against the reference model's cases, carries the partition's
  coverage (100% of lines and branches), gate-level runs and mutants (29 of
  30, 19 of 20) alone. The top-level testbench is the partition's extra
  bench.
* Top setup +1.152 ns at the slow corner in func and mbist, where sign-off 03
  read +0.169 ns; the flow's timing of the top by the partition's views reads
  the same figure (``runs/criffel_lrc_09.rst``).
* Hold buffers 15 at the top (0.04% of cell area, sign-off 03: 1.85%) and
  216 in the partition (0.42%), with the boundary registers on both sides of
  every partition edge within 0.160 ns at the slow corner and 0.067 ns at
  the fast one, and flat skew 0.554 ns.
* The top's RTL is proved equal to its final netlist with golden x free, as
  the partition's is.
* The hand-off views of both levels (``make handoff``): standalone
  constraints for each mode and corner, held to the project's own
  (``runs/handoff_sdc.rst``), scan definitions, SPEF at each corner and an
  abstract of the top that leaves the keep-out open on Metal1 to Metal4.
* The scan shift through all 40 chains and March C- through the TAP on the
  final netlists of both levels, and one memory fault of each kind in each
  macro type on the top's final netlist (``runs/test_netlists_01.rst``).

Weaknesses of release 1.x
-------------------------

* Partition mutants 20 and 95 survive its own bench. Mutant 20 (the
  two-port collar's hold guard on port A ignored) matters only for a BIST
  read issued in a hold cycle, which the controller never issues, and the
  kit's model does not check the rule that the guard keeps. Mutant 95 (the
  solver accepting a command while busy) acts only under a command that the
  interface forbids, which an RTL assertion reports.
* Top mutants 14, 16, 21, 101 and 106 survive the top-level testbench, in
  1.0 and again in 1.1. 14 changes a bit of a right pixel's second-best disparity, which the
  candidate memory stores and nothing reads. 21 leaves a map's read
  register unreset, and every read loads it before its value is used. 106
  lets the solver's side of a full candidate bank win while the solver works
  on the other bank; the front end never writes a full bank, so only idle
  reads change. 16 and 101 (the march's descending order for one element, a
  collar's port enable) show only on faulty memories, which ``make
  mbist-faults`` models and sign-off's mutant runs do not.
* A fault-free MBIST run on the final netlist passes even with the BIST path
  of one stripe cut; only the fault runs see it, and only in a stripe with a
  fault run of the right kind. The scan shift simulation takes its expected
  lengths from tracing the same netlist, so a chain shortened inside itself
  is seen by the trace's flop count, not by the shift
  (``runs/test_netlists_01.rst``).
* The standalone constraints lose the clock-reconvergence credit on output
  paths, so they read those paths up to 0.122 ns (partition) and 0.222 ns
  (top) worse than the project's constraints at the slow corner. They are
  never optimistic.
* The equivalence proofs do not pair registers one to one. They hold the
  outputs and macro pins equal from any power-up with ``scan_en`` low, and
  leave glitches on clocks and resets unjudged.
* The drop runs in shift and MBIST solve the grid in openroad, because the
  router's own solver gave a Metal1 rail ten times its resistance
  (``runs/ir_modes_01.rst``). They are static, at the typical corner.
* The router's own extraction reads a quarter to a half of the resistance of
  long wires that the kit's rules give, so every routed layout is extracted
  in OpenROAD for the flow's own timing (``tools/README.rst``).
* Density rules and metal fill were not run at either level. The 1.0 top's
  sign-off leaves the kit's extra DRC rules out (``[decks] extra_rules =
  false``); a separate run with them is recorded in ``runs/signoff_04.rst``.
  The 1.1 configuration runs them, and they pass.
* Release 1.0 has no spare cells in its base layers, so the 1.1 ECO placed
  new cells and changed every mask, not only metal. A metal-only version of
  this ECO would have needed at least ten spare gates of four types (NOR4,
  NAND3, OR2, AO21) within about 20 um of the fail flags and of the register
  file's read path.
* The sign-off bench of 1.1 arms one memory fault (flag 6), so a STATUS[10]
  that ORed only flags 0 to 11 would pass it. The simulator runs of ``make
  eco1-mbist-rtl`` arm flags in every stripe, and the OR's reach is proved
  by the equivalence with the RTL. The fault-free run alone cannot tell 1.0
  from 1.1.
* The new test checks the read after a core reset at one phase of the
  bench's clocks, and its comparisons between STATUS and the TAP rest on the
  TAP's scan taking longer than both synchronizers, which is argued in a
  comment, not checked.
* ID and IDCODE did not change in 1.1, so software cannot tell the releases
  apart by a register (integration notes, Releases).
* The sign-off's frozen check starts from the 1.0 top's final DEF, because
  the sign-off command's OpenROAD cannot read the database that the router
  writes (schema 0.139 against 0.129).
* With Verilator's random initial state, seeds 4 and 5 of the bench stop
  every run, of 1.0 and 1.1 alike, at 7 ns on two solver assertions
  (``rtl/lrc_solver.v``, lines 431 and 459) before the reset has acted. The
  assertions are disabled by a reset and a checking flag that are
  themselves random until then. Seeds 1 to 3 and 6 to 10 and the all-ones
  start pass. The RTL is frozen, so this stands.
* The stuck-at test coverage misses 98% in the partition (95.89%) and in
  both levels together (96.86%). The 29,800 AU faults reach only SRAM inputs
  or need a known SRAM output, and a single-capture pattern cannot reach
  them. In the same fault simulator an SRAM bypass in test mode gives 100%,
  and observe registers on the inputs of the candidate banks and the map
  macros give 97.97% and 97.56% alone (``runs/atpg_01.rst``). Both need a
  new base.
* The pattern protocol's settle cycle, which lets ``scan_en`` fall with the
  clocks stopped, and the tester edges are argued from the port budgets of
  the constraints; no mode times the fall of ``scan_en`` into a capture, and
  the first shift edge after a capture comes 35 ns after it.
* The chain test of the pattern generator detects faults in 512 random shift
  states rather than the loads' own states; the sampled cross-check, in which
  every such fault drawn failed the real load and unload, is the evidence.
* A stuck-open lockup latch (its clock pin stuck at the transparent level)
  counts as UR: it changes the timing of a hop, not a logic value, and a
  zero-delay simulation cannot show it.
* The STIL file is read back and parsed by a second parser, but it was not
  simulated itself, and no tester's tools read it. The capture power leaves
  out the fall of ``scan_en`` and prices ``tck`` at its constrained period.
* ``make ci`` runs the first 4 detected and the first 4 undetected faults of
  the sample, not a random draw. Faults on the partition instances' own pins
  cannot be planted; none was drawn.
* A write that overlaps a core reset takes effect before it and is cleared,
  or after it. The interface document tells the master to write CONFIG
  again after a core reset.
* The specification's label 3 for a whole image row without a valid pixel
  cannot occur, because the cheapest pair of a row is always consistent.
  The RTL and the model keep the rule, and no test reaches it.

RTL freeze of release 1.0
-------------------------

The RTL was frozen at commit ``2c59e5e``, at D = 48, with a partition
outline of 1,296.00 x 952.56 um and a die of 3,015.84 x 2,320.08 um. A change
to ``rtl/`` needs a reason from a report, a review finding or a failing
test, named in its commit. Two changes were made after it, each for a review
finding (``doc/design_review.rst``):

=========  ==========================================================
commit     change
=========  ==========================================================
2181248    the MBIST collar of each two-port working map writes through
           port B and reads through port A
965e2ed    the top's seam lanes bound every array read to their 47
           entries
=========  ==========================================================

D, the outline and the die are unchanged.
