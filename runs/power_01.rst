Power run 01: breakdown of the base
===================================

The base's final layouts were measured at three runs of the top-level
testbench: ``+test=workload`` (the sign-off's workload, nine rows as fast as
the design takes them), ``+test=paced`` (nine rows, each row's first census
word 3,707 core cycles after the last row's) and ``+test=idle`` (the core
clock alone after reset, no census and no register access). The layouts are
those of commit ``d92e711`` on main, top run ``criffel_lrc_11`` with the
partition of release 2.0 (its final DEF has the checksum of the 2.0 clean
build). ``make power-layouts`` copied them into the build folder and wrote
their checksums to ``build/power/layouts.txt``; ``make power-breakdown``
made every figure below.

Every figure comes from the sign-off command's own power check (``signoff
run ... --only power``), at its typical corner ``typ_1p20V_25C`` with its
own extracted parasitics and its own activity, which it takes from a
zero-delay run of the final netlist in Verilator. The check does not
flatten the levels. At the top it simulates the top's final netlist with
the partitions as RTL and adds each partition at the power of the
partition's own sign-off run, which comes from the partition testbench and
not from the top's run (the sign-off's excerpt of Sign-off 09,
``runs/signoff_criffel_lrc.txt``, notes ``each lrc_stripe counts with the
41.38 mW of its own run``). So each run here is five sign-off runs: the top
(``signoff/criffel_lrc.toml``, the top's cells alone, since no partition run
stands in ``build/signoff``) and the partition's final netlist at each of
``u_stripe0`` to ``u_stripe3`` of the top testbench
(``signoff/lrc_stripe_in_top.toml``, a design file whose bench is the top's
with ``"instance": "dut.u_stripeN"``). The chip is their sum. From the
reports of the top's workload run and of a partition's paced run::

    38.53 mW on the run test=workload, mode func, corner typ_1p20V_25C
    the power of lrc_stripe is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    38.2 mW on the run +test=paced, mode func, corner typ_1p20V_25C
    activity is counted from 30031 to 267279 ns of the run's 281918

The run is chosen by ``-D power_run``. The form ``workload =
"test=$power_test"`` took effect for a run of the design file (on the 2.0
layouts ``-D power_test=slant`` gave ``+test=slant`` in the activity
command) but was refused for the new tests, which are not among its twelve
runs::

    error run: power.workload is plusargs, or one of the bench's runs: test=workload, test=slant, ...

so the key is ``workload = "$power_run"`` with ``test=workload`` as its
default, and paced and idle are given as plusargs (``-D
power_run=+test=paced``); each run's ``activity/run.log.cmd`` shows the
test, and the scripts stop if it is not the one asked for. Paced and idle
are measured over the windows that the testbench prints (``paced_from_ns``
to ``paced_to_ns``, ``idle_from_ns`` to ``idle_to_ns``, 29,656 cycles
each), set in the ``_window`` configurations, because an empty default for
``from_ns`` is refused (``power.from_ns must be a time within the run's
222978 ns, or the name of a FIGURE that the run prints``). The workload run
is measured whole, as the sign-off does.

Runs
----

============================  ======  ==================
run                           mW      window ns
============================  ======  ==================
workload, top                 38.526  0 to end (222,978)
workload, u_stripe0           42.038  0 to end
workload, u_stripe1           42.289  0 to end
workload, u_stripe2           42.364  0 to end
workload, u_stripe3           41.725  0 to end
paced, top                    38.507  30,031 to 267,279
paced, u_stripe0              37.981  30,031 to 267,279
paced, u_stripe1              38.199  30,031 to 267,279
paced, u_stripe2              38.299  30,031 to 267,279
paced, u_stripe3              37.806  30,031 to 267,279
idle, top                     42.492  1,263 to 238,511
idle, u_stripe0               18.612  1,263 to 238,511
idle, u_stripe1               18.603  1,263 to 238,511
idle, u_stripe2               18.603  1,263 to 238,511
idle, u_stripe3               18.603  1,263 to 238,511
workload, partition bench     41.382  0 to end (157,288)
============================  ======  ==================

All 122,820 pins of the top and 100,241 of the partition have activity in
every run. The last row is the partition's own sign-off run
(``signoff/lrc_stripe.toml``), which the sign-off adds four times to the
top's cells:

========  ======  =============  ========  =================
run       top mW  partitions mW  chip mW   sign-off's sum mW
========  ======  =============  ========  =================
workload  38.526  168.415        206.941   204.053
paced     38.507  152.285        190.792   -
idle      42.492  74.422         116.913   -
========  ======  =============  ========  =================

The sign-off's sum for paced and idle would still hold the partitions at
their 41.382 mW from the partition bench, so it is not given.

Groups
------

Each group's row is its internal and switching power; leakage of all cells
is one row, and the rows add up to the runs' figures. The clock network is
every cell that the clock ports reach through one-input cells and clock
gates' clock pins (buffers, inverters, delay cells and the 16 gates a
partition); the registers are the flops and lockup latches.

Chip, from the five runs of each test:

==================  ===========  =====  ========  =====  =======  =====
group               workload mW  %      paced mW  %      idle mW  %
==================  ===========  =====  ========  =====  =======  =====
clock network       39.905       19.3   38.944    20.4   34.058   29.1
registers           94.109       45.5   89.924    47.1   79.212   67.8
combinational       21.726       10.5   18.376    9.6    0.713    0.6
SRAM 1P 512x32 *    24.496       11.8   21.134    11.1   1.078    0.9
SRAM 2P 512x16 *    26.664       12.9   22.374    11.7   1.814    1.6
leakage, all cells  0.041        0.0    0.041     0.0    0.039    0.0
total               206.941      100.0  190.792   100.0  116.913  100.0
==================  ===========  =====  ========  =====  =======  =====

Top, from the top runs:

==================  ===========  =====  ========  =====  =======  =====
group               workload mW  %      paced mW  %      idle mW  %
==================  ===========  =====  ========  =====  =======  =====
clock network       11.249       29.2   11.249    29.2   11.249   26.5
registers           25.392       65.9   25.501    66.2   30.526   71.8
combinational       1.877        4.9    1.749     4.5    0.709    1.7
leakage, all cells  0.007        0.0    0.007     0.0    0.007     0.0
total               38.526       100.0  38.507    100.0  42.492   100.0
==================  ===========  =====  ========  =====  =======  =====

Partitions, the four instances' runs added:

==================  ===========  =====  ========  =====  =======  =====
group               workload mW  %      paced mW  %      idle mW  %
==================  ===========  =====  ========  =====  =======  =====
clock network       28.656       17.0   27.694    18.2   22.808   30.6
registers           68.717       40.8   64.423    42.3   48.685   65.4
combinational       19.849       11.8   16.627    10.9   0.004    0.0
SRAM 1P 512x32 *    24.496       14.5   21.134    13.9   1.078    1.4
SRAM 2P 512x16 *    26.664       15.8   22.374    14.7   1.814    2.4
leakage, all cells  0.033        0.0    0.033     0.0    0.032    0.0
total               168.415      100.0  152.285   100.0  74.422   100.0
==================  ===========  =====  ========  =====  =======  =====

Rows marked * are estimates (see Estimates). The top's register power rises
in the idle run although nothing moves; that is how the check prices a
register's clock pin, and it means that the busy runs read low (see
Weaknesses).

Units
-----

Instance names in the final netlists keep the RTL hierarchy with dots
(``u_front_end.u_right.block[1].u_inner_gate.u_icg``,
``u_seam.g_lane[3].u_lane.left_d[2][0]$_DFFE_PP_``), so the named cells
take the unit of their RTL module: the census window is
``u_front_end.u_window``, the cost lanes ``u_front_end.lane[*]`` with the
three distance-history gates ``u_front_end.history[*]``, the compare trees
``u_front_end.u_tree``, winner-take-all ``u_front_end.u_left``, the
diagonal minima ``u_front_end.u_right`` with its output register
``right_q``, the candidate banks ``u_cand_banks`` and the working maps
``u_left_map`` and ``u_right_map`` with their SRAMs, the observe registers
every ``u_observe`` with the tap buffers ``observe_tap_buf_*``. At the top,
the FIFOs and front end are ``u_census``, the register file and port
``u_reg_file`` and ``u_reg_port``, the resets the three synchronizers and
``core_reset_tree``, the spare and revision cells ``spare*`` and
``u_revision``. The clock tree is the clock network less the gates, which
stay in their units.

Cells that synthesis or repair named on their own (``_12345_``,
``rebuffer*``, ``fanout*``, ``load_slew*``, ``hold*``, ``input*``,
``output*``, antenna diodes) take the unit of their loads: the share of
each unit among the nearest named cells downstream, through other such
cells, and the unit with at least half of it. A cell that feeds only ports
or a partition's pins takes its drivers' unit the same way; one with no
unit above half goes to the rest ("shared"), and one with neither loads nor
drivers in a unit (antenna diodes on port nets and ties of partition pins)
to the rest as "unconnected". Named cells outside the listed units (port
skid buffers, port registers, the front end's sequencing, lockups,
``u_idle``) are the rest. No instance is left without a unit, and the unit
rows add up to the runs' figures.

===========  ====  ==========  =====  =======  ======  ========  ===========
level        name  clock tree  loads  drivers  shared  physical  unconnected
===========  ====  ==========  =====  =======  ======  ========  ===========
top          8896  1025        23251  936      5       48101     346
partition    8455  1108        17495  170      243     36149     0
===========  ====  ==========  =====  =======  ======  ========  ===========

Top, from the top runs:

========================  ===========  =====  ========  =====  =======  =====
unit                      workload mW  %      paced mW  %      idle mW  %
========================  ===========  =====  ========  =====  =======  =====
seam resolver             12.831       33.3   13.203    34.3   16.167   38.0
FIFOs and front end       11.113       28.8   10.751    27.9   11.571   27.2
clock tree                11.250       29.2   11.250    29.2   11.250   26.5
output arbiter            2.176        5.6    2.152     5.6    2.357    5.5
register file and port    0.574        1.5    0.575     1.5    0.575    1.4
MBIST controller          0.381        1.0    0.382     1.0    0.382    0.9
TAP                       0.108        0.3    0.108     0.3    0.108    0.3
resets                    0.045        0.1    0.045     0.1    0.045    0.1
spare and revision cells  0.000        0.0    0.000     0.0    0.000    0.0
rest                      0.046        0.1    0.042     0.1    0.037    0.1
total                     38.526       100.0  38.507    100.0  42.492   100.0
========================  ===========  =====  ========  =====  =======  =====

The spare and revision cells draw leakage alone (under 1 uW).

Partitions, the four instances' runs added:

=================  ===========  =====  ========  =====  =======  =====
unit               workload mW  %      paced mW  %      idle mW  %
=================  ===========  =====  ========  =====  =======  =====
candidate banks *  28.767       17.1   25.193    16.5   4.370    5.9
clock tree         28.448       16.9   27.501    18.1   22.691   30.5
working maps *     27.758       16.5   23.385    15.4   2.505    3.4
solver             22.956       13.6   22.887    15.0   25.622   34.4
cost lanes         20.676       12.3   17.864    11.7   4.174    5.6
diagonal minima    14.989       8.9    12.701    8.3    0.602    0.8
census window      7.415        4.4    6.121     4.0    0.040    0.1
compare trees      2.480        1.5    2.212     1.5    0.951    1.3
observe registers  1.743        1.0    1.477     1.0    0.047    0.1
winner-take-all    1.070        0.6    0.974     0.6    0.559    0.8
MBIST collars      0.963        0.6    0.960     0.6    0.947    1.3
rest               11.150       6.6    11.010    7.2    11.913   16.0
total              168.415      100.0  152.285   100.0  74.422   100.0
=================  ===========  =====  ========  =====  =======  =====

The candidate banks hold the 1P macros (24.496 mW of their workload figure)
and the working maps the 2P macros (26.664 mW). The observe registers' power
is that of their XOR trees and tap buffers, which follow every SRAM pin in
function mode while the gates in front of their flops stay shut. The four
stripes are within 1.6% of each other in every run (41.725 to 42.364 mW in
the workload run).

SRAM enables and used reads
---------------------------

The duty is the fraction of the run's window with the port's enable
(``A_MEN``, and ``B_MEN`` for the maps' write port) high in the partition
runs' activity. The monitor (``tb/power_monitor.sv``, bound into every
``lrc_stripe`` of the top testbench, built with the flags of ``make bench``
and run with the same seed and window, ``make power-monitor``) counts the
same enables at the macro pins, and agrees with the activity within 0.001
in all 24 macros and three runs; its read counts at the solver's ports equal
those at the pins.

A read is used unless the solver drops its data. In a claim or confirm pass
the partner reads (right map and right candidate bank, issued at the
pixel's stage 2) are dropped when the pixel is not live at the decision
(a partner west of the stripe, or an entry already invalid); the right
candidate also when the pixel is no longer pending, and the right map entry
when a claim in flight overrides it or a confirm or mismatch ignores it.
The left candidate of a later pass feeds only the fallback fields of a
mismatch or occlusion and is dropped otherwise. The labelling pass drops
the right candidate of an invalid right entry. Every other read (the left
map in the passes, labelling, output and seam reads) feeds a written entry,
an output word or a seam reply. Writes (the front end into the banks, the
solver into the maps' port B) are accesses whose read data is not used.

By port, over the four stripes:

=====================  ==============  ========  ========  ==============  ========  ========  =========
macro port             workload duty   used of   used of   paced duty      used of   used of   idle duty
                                       reads     accesses                  reads     accesses
=====================  ==============  ========  ========  ==============  ========  ========  =========
left banks (8)         0.276 to 0.351  0.368     0.277     0.259 to 0.264  0.368     0.277     0.000
right banks (8)        0.344 to 0.456  0.512     0.414     0.324 to 0.343  0.512     0.414     0.000
left map, read (4)     0.620 to 0.675  1.000     1.000     0.518 to 0.564  1.000     1.000     0.000
left map, write (4)    0.620 to 0.629  -         -         0.518 to 0.526  -         -         0.000
right map, read (4)    0.775 to 0.820  0.931     0.931     0.647 to 0.685  0.929     0.929     0.000
right map, write (4)   0.310 to 0.318  -         -         0.243 to 0.250  -         -         0.012
=====================  ==============  ========  ========  ==============  ========  ========  =========

Each macro (duty of port A, and of port B for the maps; used share of the
reads):

====================================  =============  =====  =============  =====  =============
macro                                 workload duty  used   paced duty     used   idle duty
====================================  =============  =====  =============  =====  =============
u_stripe0.u_cand_banks.u_left_bank0   0.344          0.370  0.259          0.372  0.000
u_stripe0.u_cand_banks.u_left_bank1   0.276          0.366  0.259          0.366  0.000
u_stripe0.u_cand_banks.u_right_bank0  0.456          0.541  0.343          0.543  0.000
u_stripe0.u_cand_banks.u_right_bank1  0.365          0.538  0.343          0.538  0.000
u_stripe0.u_left_map                  0.620 / 0.620  1.000  0.518 / 0.518  1.000  0.000 / 0.000
u_stripe0.u_right_map                 0.820 / 0.318  0.935  0.685 / 0.250  0.931  0.000 / 0.012
u_stripe1.u_cand_banks.u_left_bank0   0.348          0.372  0.262          0.370  0.000
u_stripe1.u_cand_banks.u_left_bank1   0.281          0.361  0.264          0.361  0.000
u_stripe1.u_cand_banks.u_right_bank0  0.456          0.527  0.343          0.525  0.000
u_stripe1.u_cand_banks.u_right_bank1  0.365          0.506  0.343          0.506  0.000
u_stripe1.u_left_map                  0.675 / 0.629  1.000  0.564 / 0.526  1.000  0.000 / 0.000
u_stripe1.u_right_map                 0.820 / 0.318  0.938  0.685 / 0.250  0.938  0.000 / 0.012
u_stripe2.u_cand_banks.u_left_bank0   0.351          0.370  0.263          0.368  0.000
u_stripe2.u_cand_banks.u_left_bank1   0.278          0.373  0.262          0.373  0.000
u_stripe2.u_cand_banks.u_right_bank0  0.456          0.513  0.343          0.513  0.000
u_stripe2.u_cand_banks.u_right_bank1  0.365          0.521  0.343          0.521  0.000
u_stripe2.u_left_map                  0.675 / 0.629  1.000  0.563 / 0.525  1.000  0.000 / 0.000
u_stripe2.u_right_map                 0.820 / 0.314  0.925  0.685 / 0.247  0.926  0.000 / 0.012
u_stripe3.u_cand_banks.u_left_bank0   0.348          0.366  0.261          0.367  0.000
u_stripe3.u_cand_banks.u_left_bank1   0.280          0.368  0.263          0.368  0.000
u_stripe3.u_cand_banks.u_right_bank0  0.431          0.476  0.324          0.480  0.000
u_stripe3.u_cand_banks.u_right_bank1  0.344          0.466  0.324          0.466  0.000
u_stripe3.u_left_map                  0.674 / 0.628  1.000  0.563 / 0.525  1.000  0.000 / 0.000
u_stripe3.u_right_map                 0.775 / 0.310  0.924  0.647 / 0.243  0.921  0.000 / 0.012
====================================  =============  =====  =============  =====  =============

In the idle window the right maps' write ports still finish the clear that
follows reset (351 of the window's 29,656 cycles).

Clock gates
-----------

A register is behind a gate when its clock pin is reached from a clock
gate's output through the tree in the final netlist. The top has no clock
gate. The spare flops have no clock.

==========================  =====  =============  ====  ========
registers                   all    behind a gate  %     no clock
==========================  =====  =============  ====  ========
partition flops             5691   3441           60.5  54
partition lockup latches    112    46             41.1  0
top flops                   5876   0              0.0   110
==========================  =====  =============  ====  ========

Each gate's mean enable is the share of its clock's pulses that pass it
(toggle density of ``GCLK`` over that of ``CLK``), the mean of the four
instances' runs; the registers are those behind the gate, lockups included:

=============================================  =========  ========  ======  ======
gate                                           registers  workload  paced   idle
=============================================  =========  ========  ======  ======
u_front_end.u_window.u_window_gate             1182       0.187     0.156   0.000
u_front_end.u_window.u_hold_gate               62         0.179     0.149   0.000
u_front_end.history[0].u_gate                  323        0.171     0.143   0.000
u_front_end.history[1].u_gate                  323        0.171     0.143   0.000
u_front_end.history[2].u_gate                  323        0.171     0.143   0.000
u_front_end.u_right.block[0].u_inner_gate      394        0.171     0.143   0.000
u_front_end.u_right.block[1].u_inner_gate      394        0.171     0.143   0.000
u_front_end.u_right.block[2].u_inner_gate      394        0.171     0.143   0.000
u_front_end.u_right.block[1].seam.u_seam_gate  27         0.171     0.143   0.000
u_front_end.u_right.block[2].seam.u_seam_gate  27         0.171     0.143   0.000
six u_observe.u_gate (banks and maps)          6 or 7     0.000     0.000   0.000
=============================================  =========  ========  ======  ======

Register power (the registers group) behind a gate and without one, in the
partitions:

========  ================  ==========  ====
run       behind a gate mW  ungated mW  %
========  ================  ==========  ====
workload  22.840            45.894      33.2
paced     19.105            45.334      29.6
idle      0.009             48.691      0.0
========  ================  ==========  ====

The ungated registers (2,262 a partition, lockups included, and 5,766 at
the top) take 71.3 of the 94.1 mW of register power in the workload run.

Estimates
---------

The SRAM rows rest on the kit's Liberty models
(``RM_IHPSG13_1P_512x32_c2_bm_bist`` and ``RM_IHPSG13_2P_512x16_c2_bm_bist``,
typical file). They give each clock pin one scalar energy for each state
of MEN, WEN and REN (42.32 pJ a write and 36.01 pJ a read for the 512x32,
23.47 and 19.57 pJ a port of the 512x16, 0.31 to 0.54 pJ a disabled
cycle), with no dependence on slew or load, and one leakage value (198 and
159 nW). The power check weighs each state by the product of the pins'
duties, as if the pins were independent. For the 2P macros, whose WEN and
REN are tied, that gives the counted figure; for the 1P banks, whose WEN and
REN are complements, it does not. Priced from the
monitor's counted states instead, the clock-pin energy reads:

==============  ============  ==========  ============  ==========  ============  ==========
macro           workload      counted     paced         counted     idle          counted
                check mW                  check mW                  check mW
==============  ============  ==========  ============  ==========  ============  ==========
SRAM 1P 512x32  24.467        27.444      21.110        23.103      1.078         1.078
SRAM 2P 512x16  26.660        26.631      22.371        22.347      1.814         1.814
==============  ============  ==========  ============  ==========  ============  ==========

So the banks' figure reads about 11% low in the busy runs. The sign-off's
sum (204.053 mW) is an estimate as well, since it holds each partition at
its own testbench's figure.

Weaknesses
----------

* The check prices a flop's clock pin by conditions on D and Q that it
  weighs with each pin's duty as if the two were independent, although a
  register holds D equal to Q in every cycle but those in which it
  changes. A seam-lane flop (``u_seam.g_lane[0].u_lane.left_d[0][0]``)
  reads 4.26 uW in the workload run, with 22,424 toggles a second, and
  5.36 uW in the idle run, with none. The idle run prices every holding
  register at its full clock energy, so the busy runs' register figures
  are low by at least the difference for the ungated registers: about
  5.1 mW at the top (25.4 against 30.5 mW) and 2.8 mW in the four
  partitions (45.9 against 48.7 mW). The same effect raises the solver and
  the seam resolver in the idle run.
* Glitch power is left out, since the activity comes from a run without
  cell delays.
* Each partition run prices its output ports with the constraints' 10 fF
  loads, and the top run prices the same nets with their wires, so the
  boundary nets count at both levels; at 148 ports this is a few uW.
* The used-read definition follows the solver's RTL by hand, and the
  monitor refers into the solver's hierarchy; a change of the solver's
  pipeline needs the monitor to follow it. It judges the solver's reads
  only; writes and BIST accesses are counted, not judged.
* The clock tree is one unit at each level; its power is not divided among
  the units it clocks.

Not measured: the slow and fast corners and leakage at a hot corner; test
modes (shift, capture and MBIST are in ``runs/ir_modes_01.rst`` at 1.25
times the power); paced and idle with the 2.0 layouts' top netlist, whose
ID no longer matches the testbench (its runs stop on ``ID: register 0x0000
reads 0x4c524320, 0x4c524330 expected``), so the development runs on 2.0
measured the workload alone at the top.

Checks
------

``make power-controls`` spoils one input of a copy of the workload runs at
a time, and the breakdown stopped on each: a DEF component without power,
an unread number in the instance table, another test in the activity
command, an unread activity line, a cell without Liberty, monitor reads
that the pins do not show, and a monitor enable count that the activity's
duty does not show. ``make power-layouts`` stopped on a source whose top
carries another partition GDS than the partition's.
