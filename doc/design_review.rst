Design review
=============

The plan (the design specification and the interface document) was reviewed against the
requirements before the RTL was integrated. The review worked concrete cases
through the plan with the kit's LEF, Liberty and datasheet figures, and
reported only faults that it could show. The plan carries every fix below.
The first nine rows concern the architecture, the next eight the
specification written from it, and the next two come from a second reading
of the plan, made after the RTL was written. The last rows come from a
review of the signed-off design at commit ``948dc16``, its layouts and its
hand-off, and record the changes that followed. The last three come from a
reading of the plan's next base (release 2.0) before its RTL was changed,
and the last four from a reading of the metal-only change of release 2.1
before its ECO was written. The last column of those four says what covers
them in the 3.0 base, where the change is RTL. The last five come from a
reading of the power recovery of release 3.0 (design specification, section
Power recovery) before its RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 32 8 34 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - At D = 64 a partition needs 0.6 mm2 of cells. With 0.572 mm2 of
       macros and halos the 1.3 to 1 die exceeds 7 mm2 (about 7.97 mm2).
     - high
     - Partition area is cell area / 0.62 plus 0.572 mm2. D = 48.
     - First synthesis cell count, floorplan outline figures
   * - A left pixel near the west edge of a stripe has its partner up to 47
       columns into the neighbour, beyond the 512-entry working map.
     - high
     - The loop addresses only its own 480 entries. The seam resolver checks
       cross-seam partners through the seam ports after every pass.
     - Testbench case ``seams``
   * - With 6.25 to 6.55 ns from clock to read data, a decision in the third
       cycle of the update is impossible, and on a slanted surface the
       partner is read before the previous update has written it.
     - high
     - Decision from E3 to E4, writes at E4, bypass after the read register
       from the writes of updates j - 1 and j - 2.
     - Testbench case ``slant``, RTL assertion on the read-to-write distance
   * - An occluded run from column 100 to 160 must be filled from column 161,
       which an ascending pass reads 60 cycles after it emits column 100.
     - high
     - Descending labelling pass stores the east bound, the seam resolver
       carries bounds across stripes, the output pass takes the lower bound.
     - Testbench cases ``seams`` and ``workload``
   * - With two columns to a 64-bit word the output pass takes 960 cycles,
       and a stall would hold macro reads in flight.
     - medium
     - 8-bit entries, four columns a word. Reads are issued only with room
       in the map FIFO for everything in flight.
     - Testbench cases ``workload`` (row_cycles) and ``stalls``
   * - A source that runs one stripe a row ahead fills both candidate banks
       and deadlocks the row barrier. A repeated overlap column shifts the
       window silently.
     - medium
     - The census order is part of the interface, checked by the
       demultiplexer, with a sticky error flag.
     - Testbench case ``order``
   * - An MBIST start during solver pass 2 raises BIST_EN while the working
       maps are written, which the macro datasheet forbids.
     - medium
     - A start is accepted only while idle, enables are held low around each
       BIST_EN change, and the datapath restarts only by core reset.
     - Testbench case ``mbist``, MBIST simulation of the final netlist
   * - An equal split of the IR-drop limit gives the top 1.0%, where about
       1.0% is expected, and the partition 1.0%, where 0.03% is expected.
     - medium
     - 1.6% at the top and 0.4% in a partition at 1.25 times the load.
     - Sign-off ``ir`` at each level, own MBIST and shift drop runs
   * - Boundary paths between the top and a partition miss hold by about
       0.5 ns with 0.8 ns of skew, costing 1.2 to 1.7% of the top's area in
       delay cells.
     - medium
     - The top's tree is balanced to each partition's Liberty clock latency
       per corner.
     - Flat timing in every mode and corner, hold-buffer area figure
   * - Sending one stripe's whole row before the next needs about 6,300
       cycles a row. Meeting 3,700 for any burst length would need about 230
       words of FIFO per stripe.
     - high
     - The row time is guaranteed when the source serves the stripes in
       turn, giving each stripe that has words left in the row one word or a
       burst of at most 8 (the FIFO depth). Other orders are accepted.
     - Testbench cases ``workload`` and ``stalls``
   * - Claims of row N - 1 (or of the state before a core reset) survive into
       row N, so a pixel fails as occluded against a stale claim.
     - high
     - Every right-map entry carries the row's tag and is rewritten by the
       labelling pass. The right map is cleared after each core reset.
     - Testbench cases ``workload`` (several rows) and ``resets``
   * - Candidate macros at the west end, solver at the east end: macro clock
       to output plus a millimetre of wire leaves no setup slack.
     - medium
     - Read data is registered beside the macro pins, in the SRAM wrapper.
     - Placed timing of the partition
   * - The last fail flag reaches the controller about 5 cycles after the
       last read, so a TAP capture can read done and pass together before
       it.
     - medium
     - ``done`` rises 8 cycles after the last read, and the status word is
       frozen when it rises.
     - Testbench case ``mbist``, and ``make mbist-faults``: a coupling fault
       that only the last read finds reaches the TAP's status word; a copy
       of the controller that waits 5 cycles fails that run
   * - A stuck address bit on port B of a working map corrupts the solver,
       yet March C- through port A alone passes.
     - medium
     - The two-port macros are written through port B and read through
       port A, as in function. The SRAM wrapper followed the plan only from
       the MBIST port change made after RTL freeze.
     - ``make mbist-faults`` (port-B address faults in both working maps are
       flagged) and ``make mbist-faults-controls`` (with the earlier wrapper
       the same runs fail)
   * - A core reset after the acknowledge but before the request falls
       performs a write twice, or drops ``reg_ack`` while ``reg_req`` is high.
     - medium
     - ``reg_ack`` and ``reg_rdata`` are held on the cfg side until the
       request falls. Writes are idempotent.
     - Testbench case ``resets``
   * - TOLERANCE changed from 1 to 0 during pass 2 changes the seam
       resolver's right checks in the middle of a row.
     - medium
     - CONFIG is sampled once a row, and the partitions and the seam
       resolver use that copy.
     - Testbench case ``config``
   * - A core reset during MBIST clears BIST_EN within a cycle of the last
       access.
     - low
     - No fix. The macros' contents are undefined afterwards, and the
       datapath clears or writes every memory before it reads it.
     - Stated in the interface document, Resets
   * - A reset of one clock domain alone returns its end of a toggle
       handshake to 0 while the other end stays at 1, so the core repeats a
       finished register write, the cfg side sees a phantom access, or a
       core reset after MBIST starts the test again.
     - high
     - The register crossing and the MBIST start are level handshakes.
       After a reset, each side waits until the other side's level is low,
       and the MBIST controller takes a start only after it has seen the
       request low, so every start needs a new Update-DR. Minimum reset
       lengths are specified.
     - Testbench cases ``resets`` (core and cfg resets after completed
       accesses) and ``mbist`` (core resets across the start crossing)
   * - An occluded run at an image edge has only one valid bound, and a row
       without a valid pixel has none, so a fill with the lower of two
       bounds takes a reset value of 0 or a marker of 63.
     - medium
     - Every bound carries a valid bit. A run with one valid bound takes
       it, and a map row without a valid pixel is label 3 with disparity 0.
     - Generated cases ``scene`` and ``seams`` (runs at both image edges)
       and ``borders`` (stripes 0 to 2 of both maps without a valid pixel,
       filled from stripe 3 across three seams), checked by the generator.
       A whole row without a valid pixel cannot occur, because the cheapest
       pair of a row is always consistent.
   * - At a release only a design's own testbench counts, and the
       partition's was the top-level testbench, which caught 24 of 30
       partition mutants (bar 26) and 17 of 20 in control logic.
     - medium
     - The partition testbench, driven at the partition's ports and checked
       against the reference model's cases, is the partition's own bench.
       The top-level testbench is its extra bench. No RTL change.
     - Sign-off with ``--release`` at both levels (``runs/signoff_04.rst``)
   * - The flow timed the top at nominal capacitance with its own
       extraction, while sign-off extracts with the kit's rules in OpenROAD
       and reads the slow corner at 1.12 times the capacitance. The flow saw
       +0.231 ns where sign-off saw +0.169 ns, on a seam-lane path with
       single-drive cells on long wires, and the router's extraction read a
       quarter of the resistance of some long wires.
     - medium
     - Estimates take the corner's capacitance scale. Routed layouts are
       extracted as sign-off extracts them and timed at the corner's scale,
       the partition's views included. Repair aims 0.35 ns past the period,
       and an ECO on the routed wires repairs what is still short of
       0.30 ns or over a slew or load limit.
     - Run ``criffel_lrc_09`` (``runs/criffel_lrc_09.rst``)
   * - 801 hold buffers (1.85% of the top's cell area) were inserted before
       the registers that the partitions drive, because each partition's
       clock pin was balanced to the top's boundary registers only after
       detailed routing, and repair padded hold paths that already met.
     - medium
     - After the tree, a sized buffer at each partition's clock pin brings
       the port registers' latency from the partition's view, taken at the
       pin's slew, to the top's boundary registers before any repair. Repair
       pads no path that meets hold, and the trim after routing adds or
       removes one buffer a partition.
     - ``make hold-share`` and ``make criffel_lrc-flat-timing`` (boundary
       spread) on run ``criffel_lrc_09``
   * - The top's seam lanes index their 47-entry arrays with values of 47
       and over while no slot is valid, and the RTL returns x there, so the
       top could be proved against its RTL only with golden x as don't-care.
     - low
     - Every array read returns zeros outside the array (commit
       ``965e2ed``).
     - ``make criffel_lrc-rtl-equiv`` with golden x free
   * - The plan derived ``D = 48`` from a partition of about 1.30 x 1.11 mm,
       while the built partition is 1,296.00 x 952.56 um with the top's bands
       north and south of the partition rows.
     - low
     - The plan derives the partition's outline, the bands, the die and
       ``D`` from the floorplan as built, with the figures at ``D = 64``.
     - The plan, Floorplan (Partition outline, Top level and die, Disparity
       range)
   * - The plain channel between the partition rows was 40.32 um, 40 um
       rounded up to the Metal3 track, over the specification's limit of
       40 um. The floorplan check accepted 40 to 41 um.
     - low
     - The channel is the last track under 40 um (39.90 um) and the check
       holds it to 39 to 40 um.
     - ``scripts/check_top_floorplan.py`` on every top stage, seen to fail
       on the layout of run ``criffel_lrc_08``
   * - The hand-off constraints sourced the sign-off command's helper by its
       installed path, which an integrator does not have, and no scan
       definitions were handed off.
     - medium
     - ``make handoff`` writes each mode's constraints with the port delays
       resolved to numbers at each corner, and the scan chains as a table
       and a SCANCHAINS section, both written from the final databases.
     - ``make handoff`` (``runs/handoff_sdc.rst``)
   * - The scan shift and MBIST simulations were run on the final netlists
       only inside sign-off, and the MBIST fault runs only on the RTL.
     - medium
     - Make targets run the scan shift through all 40 chains and March C-
       through the TAP on the final netlists of both levels, and one fault of
       each kind in each macro type on the top's final netlist.
     - ``runs/test_netlists_01.rst``
   * - The integration notes gave no pin coordinates, power taps, share of
       the IR-drop limit or keep-out position, and the README carried the
       whole status.
     - low
     - The integration notes cover placement, the pin table (generated from
       the final DEF), clocks and resets, port budgets, power, the views and
       what was not run. The README is short and the status detail is in
       ``runs/status.rst``.
     - The integration notes; ``make pin-table`` (seen to fail on a DEF with
       a port left unplaced)
   * - The map macros take B_DIN and B_ADDR with negative setup, and the
       loop's writes reach those pins with no register between. An observe
       flop on such a net needs its setup and up to four XOR levels before
       the same edge, and misses func and mbist at 8 ns by 1.5 to 2.5 ns,
       though its clock gate is shut there.
     - high
     - The observe flops are timed in shift and capture only. The plan put
       a false path on their data pins in func and mbist; as built, the
       gate that case analysis holds shut there takes the clock off them,
       so the timer checks none of those pins and the false path matched no
       path (sign-off's exceptions check rejected it), and the constraints
       carry none. An assertion holds every observe flop steady while
       ``test_mode`` and ``scan_en`` are 0.
     - Sign-off ``slack`` in shift and capture at both corners
       (``runs/signoff_07.rst``); the ``observe_held`` assertion in every
       bench run, and ``make observe-assert-control``, where a copy that
       opens the gate in func fires it
   * - Taps on every macro input pin leave the pin itself a branch that
       reaches only the macro, with tie cells, BIST drivers and hold buffers
       behind the taps: about 98.2% against a hoped-for 99.5%, inside the
       estimate's error of the 98% goal.
     - medium
     - The trees also take the BIST nets; taps sit on the pin side of
       buffers, moved there by a flow stage after hold repair and checked at
       the tree, global route and finish; the tap plan came from a what-if
       on the 1.x netlists, and with 98.29% predicted the candidate banks got
       read-side control in test mode (98.54% predicted).
     - What-ifs of ``runs/atpg_02.rst``; the pattern run on the 2.0
       netlists with coverage by class and level (``runs/atpg_03.rst``)
   * - Once the partition's ceiling is 1,280,000 um2, a checkout of a 1.x
       tag beside the new locked limits fails the lock check though its
       design is unchanged, and a larger ceiling could read as a relaxed
       target.
     - medium
     - The ceiling is the outline that the 62% start gives with the 2.0
       cells, derived again rather than relaxed; the die's 7 mm2 stays. Each
       1.x release rebuilds and signs off in a checkout of its own tag,
       against the limits that the tag holds.
     - The plan, Floorplan (Partition outline) with the 2.0 derivation and
       utilization; the README's rebuild procedure for the 1.x tags
   * - The ECO adds no cell, so the cells it uses keep their spare names.
       The proofs remove every cell named as a spare, so the flag's flop and
       gates vanish and a row of 3,800 cycles followed by a STATUS read
       differs from the patched RTL. The pattern generator counts the same
       faults apart, and the flow gate skips spare flops.
     - high
     - A spare is in use by its connections. The ECO stage writes the list
       of the spare cells it connects, and the proof against the RTL, the
       pattern generator and report, the flow gate and the spare table read
       it, so used spares join the top's logic and only unused ones stay
       apart; a name in the list that is not a spare, or not in the design,
       fails the check that reads it.
     - In 2.1, the ECO's proof against the patched RTL with its 16 used
       cells kept, and the pattern report's rows (``runs/criffel_lrc_eco2.rst``,
       tag ``v2.1``). From the 3.0 base the flag is ordinary logic and no
       spare is used; ``USED_SPARES`` and ``make used-spares-control``
       keep the list's handling for a later ECO, in CI
   * - The cycle counter saturates at 65,535. A flop set when the count
       reaches 3,701 is one cycle late for a row of exactly 3,701 cycles,
       needs a second spare flop and clock sink, and is set in the idle gap
       before every row at the line rate, where starts come about 3,707
       cycles apart.
     - medium
     - One flop, loaded with (row completes and count of at least 3,701) or
       (flag and not cleared); the interface states the saturation and the
       rule.
     - The bench's ``overrun`` run (rows of exactly 3,700 and 3,701 cycles,
       a row over 65,535 cycles, source-paced rows about 2,800 cycles long
       every 3,707 cycles), one of the top's sign-off runs from the 3.0
       base, on the RTL and on the final netlists; the same rule is now in
       ``rtl/lrc_seam_resolver.v`` and ``rtl/lrc_reg_file.v``
   * - The router moves neighbours and clock trunks in an incremental
       route, as it did in release 1.1 (39 nets rerouted against 36
       planned), and sign-off's reader cannot take the router's database as
       a [frozen] start.
     - medium
     - The changed nets are routed in a scratch session from the patched
       DEF with every other net held as special wiring; a net that only
       gains a pin keeps its wiring and gets a branch to it; the wiring is
       spliced into the patched DEF, and [frozen] starts from the 2.0 final
       DEF. The flop's clock is a core_clk leaf that clocks no boundary
       register.
     - In 2.1, sign-off's ``frozen`` check and goals (cells added, removed
       and moved 0, 54 nets rerouted against 55 planned, Via4 to TopMetal2
       unchanged) and flat timing on the ECO (``runs/criffel_lrc_eco2.rst``,
       tag ``v2.1``). The 3.0 base is built from the RTL and has no ECO
   * - The flag's flop is a non-scan spare flop, which the test model takes
       as an X source. A stuck-at 0 on the compare gate's output leaves the
       flag never set, and no single-capture pattern sees it. The top's
       coverage moves by about 100 faults in 234,780, so the goal passes
       with the new function untested.
     - low
     - The new logic's faults count in the top's own cells and the pattern
       report lists them by class with this reason; the flag's function
       rests on the functional testbench.
     - In 2.1 the pattern report on its netlists (124 faults of the used
       cells, 4 detected, 3 tied, 115 blocked, 2 redundant). From the 3.0
       base the flag is a scan flop of the register file, and its logic's
       faults are in the top's own coverage (``runs/atpg_04.rst``)
   * - The first pass does not read the left map and builds each entry
       from the candidate. An update that is not live (stripe 1, pixel 10,
       candidate 30, a partner west of the stripe) writes its entry back
       unchanged, so a rule that compares a write with the update's own
       entry leaves it out. The map then keeps the last row's labelled
       entry, or zeros after reset or MBIST, and pass 2, the seam step and
       labelling work on stale data, for up to 47 pixels a stripe in every
       row.
     - high
     - A loop write is left out only when it equals an entry read in the
       same pass, after the bypass of the updates in flight. Every
       first-pass write is made.
     - The assertions ``first_pass_write`` and ``silent_write_equal`` of
       ``rtl/lrc_solver.v``, checked by every run of the locked testbench;
       ``make first-pass-control`` plants the faulty rule and the first
       fires. The workload and seams runs on the RTL and on the final
       netlists
   * - One delay buffer moves a partition by about 0.16 ns, and resizing on
       the routed wires moved the gaps by under 5 ps, so with a gap near
       zero the spread is still 0.129 to 0.148 ns. Gated port registers add
       0.11 to 0.29 ns inside one edge, which moving a whole partition
       cannot close.
     - medium
     - Each level holds its port registers, gated and ungated together, to
       a latency range of about 0.08 ns, and the top's balance at each
       partition's clock pin gets a trim finer than one buffer.
     - The boundary spread of flat timing at both corners against its goal
       of 0.18 ns (``make criffel_lrc-flat-timing``, whose control stretches
       one edge to 0.19 ns)
   * - The collars compare the wrappers' read-data registers, while BIST
       reads reach a macro through its BIST pins. Behind a gate of the
       functional reads, or on the solver's branch, which stays shut through
       MBIST, those registers hold their last value, and the r1 elements of
       March C- fail a good macro.
     - medium
     - In mbist mode the read-data registers are clocked on every read at
       the macro.
     - The wrappers' read gate opens on the read that the macro takes, BIST
       or functional, with the assertion ``read_gate_bist`` and its two
       controls. MBIST through the TAP on both final netlists (``make
       lrc_stripe-mbist-sim criffel_lrc-mbist-sim``) and the fault runs with
       one fault of each kind in each macro type (``make mbist-faults
       mbist-faults-netlist``)
   * - Leaf clusters are 7 because the kit's fanout limit is 8 and a lockup
       latch must join a leaf of its source's branch. A cluster of 8 leaves
       no leaf with room, gated banks make many branches of a few leaves,
       and a branch that two chain hops leave stops the lockup stage.
     - medium
     - Clusters stay at 7, and the lockup stage adds a leaf buffer where a
       branch has no room.
     - The lockup stage in ``flow/lib/scan.tcl``, run with the limit lowered
       to 7 loads on the base partition, where it had stopped. The shift
       simulation of all 40 chains on the final netlists (``make
       lrc_stripe-scan-sim criffel_lrc-scan-sim``) and the flow's chain
       check with lockups between branches
   * - The idle goal needs 66.9 mW of savings. The seam resolver, FIFOs and
       arbiter draw 30.1 mW at idle and the solver and the partitions' rest
       37.5 mW, less than the plan claimed, while valid and state registers
       stay ungated. The balance must come from the trees, which the plan
       did not estimate.
     - low
     - Each change's idle gain is given by unit, with 5 to 8 mW from the
       top's tree and 10 to 14 mW from the partitions' trees. The gains add
       up to 64 to 78 mW.
     - The idle run of the power breakdown on the 3.0 layouts against the
       50 mW goal (``runs/power_02.rst``)
