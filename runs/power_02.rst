Power run 02: release 3.0 against the base
==========================================

Release 3.0 puts the top's register banks, the solver, the partition's port
registers and the SRAM wrappers' read-data registers behind clock gates,
leaves out partner reads whose data the solver will drop and later-pass
left-map writes that change nothing, and chooses the clock trees from a
what-if on their power (design specification, Power recovery). This run
measures its final layouts the way Power run 01 measured the base: the
sign-off command's own power check at ``typ_1p20V_25C``, with the activity
of the top-level testbench's ``workload``, ``paced`` and ``idle`` runs, as
five runs a test (the top, and the partition's final netlist at each of
``u_stripe0`` to ``u_stripe3``). The chip is their sum.

The layouts are those of the working build at commit ``28ee789``, copied by
``make power-layouts`` (their checksums are in ``build/power/layouts.txt``;
the partition's final DEF has SHA-256 ``aff32c67...`` and the top's
``0a6e25dd...``). ``make power-breakdown`` then made every figure below and
set the base's figures (``runs/power_01_figures.json``, written by the same
script on Power run 01's runs) beside them. The sources of that commit
differ from the signed-off commit only in the sign-off target of
``ci.mk`` and in tables and pictures generated from these layouts.

Goals
-----

The breakdown checks the chip against its goals and fails over any of them
(``make power-tables``; the control ``a chip figure over its goal`` of
``make power-controls`` stops it with a goal of 0.001 mW)::

    power_breakdown: goal workload: chip 128.224 mW, at most 170.0 mW: met
    power_breakdown: goal paced: chip 111.224 mW, at most 150.0 mW: met
    power_breakdown: goal idle: chip 25.638 mW, at most 50.0 mW: met

================================  =========  =========  ========  ======
figure                            base       3.0        goal      state
================================  =========  =========  ========  ======
chip, workload run                206.941    128.224    170       met
chip, paced run                   190.792    111.224    150       met
chip, idle run                    116.913    25.638     50        met
sign-off ``power_mw``, partition  41.382     28.659     35        met
sign-off's sum at the top         204.053    125.038    170       met
================================  =========  =========  ========  ======

All figures are in mW. The sign-off's sum is the top's own cells plus four
times the partition's own sign-off run, which takes its activity from the
partition testbench. The figures of the signed-off run are in
``runs/signoff_10.rst``.

Each change against the last
----------------------------

Each change was laid out and measured with the sign-off power check before
the next was made. The top's figure is its own cells alone; the partition's
is ``u_stripe1`` in the top testbench, and its own sign-off run.

====  =====================================  ==============  ==============  =========
step  change (merge)                         top mW, work /  u_stripe1 mW,   partition
                                             paced / idle    work / paced /  own run
                                                             idle            mW
====  =====================================  ==============  ==============  =========
base  3.0 base (``de278cb``)                 38.53 / 38.51   42.29 / 38.20   41.38
                                             / 42.49         / 18.60
2     top register banks behind 57 gates     10.67 / 9.57    base partition  -
      (``67c9366``)                          / 5.12
3     solver, port registers, front end's    not measured    31.62 / 27.24   30.45
      sequencing and read-data registers                     / 4.79
      behind 33 more gates (``411e3eb``)
4     partner reads and silent left writes   11.14 / 9.96    29.67 / 25.64   28.66
      (``d0294d4``, with the top's gates as  / 5.15          / 5.19
      sole load enables)
5     port register windows, trim and tree   10.40 / 9.29    29.67 / 25.64   28.66
      choice (``28ee789``)                   / 4.86          / 5.19
====  =====================================  ==============  ==============  =========

Against the plan's estimates, the top's gates saved 27.9 mW in the workload
run (20 to 25 expected) and 37.4 mW idle (25 to 28), since the top's tree
below a shut gate stops as well. The partition's gates saved 10.7 mW a stripe
in the workload run, about 43 mW over four (10 to 15 expected), and 13.8 mW
a stripe idle. The suppressed accesses saved 1.95 mW a stripe, 7.8 mW over
four (6 to 10 expected); in the idle run the stripe rose by 0.39 mW, which
is the new layout's tree and not the accesses, since no macro is accessed
in that window. The clock work of step 5 moved the top by 0.74 mW and the
partition by nothing measurable: the trees' idle gains came with the gates
of steps 2 and 3, because every gate drives its branch from the branch's
root, and the tree what-if (``runs/clock_tree_01.rst``) found no cheaper
buffer choice that the partition's flow could take.

Chip
----

========  ==========  =======  =======  =========
run       part        base mW  mW       change mW
========  ==========  =======  =======  =========
workload  top         38.526   10.402   -28.123
workload  partitions  168.415  117.822  -50.593
workload  chip        206.941  128.224  -78.717
paced     top         38.507   9.294    -29.213
paced     partitions  152.285  101.930  -50.355
paced     chip        190.792  111.224  -79.568
idle      top         42.492   4.865    -37.627
idle      partitions  74.422   20.774   -53.648
idle      chip        116.913  25.638   -91.275
========  ==========  =======  =======  =========

By group, the chip:

==================  =============  ======  ==========  ======  =========  ======
group               workload base  3.0     paced base  3.0     idle base  3.0
==================  =============  ======  ==========  ======  =========  ======
clock network       39.905         19.686  38.944      18.159  34.058     10.843
registers           94.109         45.654  89.924      39.755  79.212     11.564
combinational       21.726         20.504  18.376      17.236  0.713      0.301
SRAM 1P 512x32 *    24.496         19.399  21.134      16.774  1.078      1.078
SRAM 2P 512x16 *    26.664         22.942  22.374      19.261  1.814      1.814
leakage             0.041          0.040   0.041       0.040   0.039      0.038
==================  =============  ======  ==========  ======  =========  ======

Rows marked * are estimates (see Estimates).

Units
-----

Top, from the top runs (mW):

========================  =============  =====  ==========  =====  =========  =====
unit                      workload base  3.0    paced base  3.0    idle base  3.0
========================  =============  =====  ==========  =====  =========  =====
seam resolver             12.831         1.306  13.203      1.283  16.167     0.997
FIFOs and front end       11.113         4.165  10.751      3.396  11.571     0.374
clock tree                11.250         3.309  11.250      3.066  11.250     2.264
output arbiter            2.176          0.361  2.152       0.307  2.357      0.047
register file and port    0.574          0.574  0.575       0.574  0.575      0.574
MBIST controller          0.381          0.381  0.382       0.381  0.382      0.381
TAP                       0.108          0.108  0.108       0.108  0.108      0.108
resets                    0.045          0.045  0.045       0.045  0.045      0.045
rest                      0.046          0.152  0.042       0.133  0.037      0.074
========================  =============  =====  ==========  =====  =========  =====

Partitions, the four instances' runs added (mW):

=================  =============  ======  ==========  ======  =========  =====
unit               workload base  3.0     paced base  3.0     idle base  3.0
=================  =============  ======  ==========  ======  =========  =====
candidate banks *  28.767         21.439  25.193      18.584  4.370      1.737
working maps *     27.758         23.928  23.385      20.086  2.505      1.876
clock tree         28.448         15.643  27.501      14.425  22.691     8.236
solver             22.956         4.732   22.887      4.133   25.622     1.014
cost lanes         20.676         20.741  17.864      17.920  4.174      4.208
diagonal minima    14.989         14.195  12.701      11.963  0.602      0.042
census window      7.415          7.416   6.121       6.124   0.040      0.040
compare trees      2.480          2.458   2.212       2.193   0.951      0.959
observe registers  1.743          1.375   1.477       1.165   0.047      0.048
winner-take-all    1.070          1.058   0.974       0.964   0.559      0.560
MBIST collars      0.963          0.957   0.960       0.955   0.947      0.947
rest               11.150         3.880   11.010      3.419   11.913     1.108
=================  =============  ======  ==========  ======  =========  =====

The idle gains by unit, which the plan's last review finding asked for, add
up to 91.3 mW against the 66.9 mW that the idle goal needed: 37.6 mW at the
top (seam resolver 15.2, FIFOs 11.2, tree 9.0, arbiter 2.3) and 53.6 mW in
the partitions (solver 24.6, tree 14.5, the rest 10.8, banks and maps 3.3).
The trees' share is 23.5 mW. The stripes are within 2.4% of each other in
every run (29.035 to 29.727 mW in the workload run). In the idle run the
partitions' ungated registers, the cost lanes' history registers that no
gate covers, and the trees down to the gates still draw 20.8 mW.

SRAM ports
----------

Duty is the share of the window with the port's enable high; the used
share counts the reads whose data the solver uses, from the monitor
(``tb/power_monitor.sv``, which follows the solver's suppressed reads and
agrees with the activity's duty within 0.002 in all 24 macros). Over the
four stripes:

=====================  ========  ==============  ==============  =====  =====
port                   run       base duty       3.0 duty        base   3.0
                                                                 used   used
=====================  ========  ==============  ==============  =====  =====
left banks (8)         workload  0.276 to 0.351  0.276 to 0.351  0.368  0.368
left banks (8)         paced     0.259 to 0.264  0.259 to 0.264  0.368  0.368
right banks (8)        workload  0.344 to 0.456  0.207 to 0.293  0.512  0.956
right banks (8)        paced     0.324 to 0.343  0.195 to 0.220  0.512  0.956
left map, read (4)     workload  0.620 to 0.675  0.620 to 0.675  1.000  1.000
left map, read (4)     paced     0.518 to 0.564  0.518 to 0.564  1.000  1.000
left map, write (4)    workload  0.620 to 0.629  0.329 to 0.333  -      -
left map, write (4)    paced     0.518 to 0.526  0.275 to 0.278  -      -
right map, read (4)    workload  0.775 to 0.820  0.735 to 0.798  0.931  0.972
right map, read (4)    paced     0.647 to 0.685  0.614 to 0.665  0.929  0.971
right map, write (4)   workload  0.310 to 0.318  0.310 to 0.318  -      -
right map, write (4)   paced     0.243 to 0.250  0.243 to 0.250  -      -
=====================  ========  ==============  ==============  =====  =====

Every port's duty is 0 in the idle window but the right maps' write ports,
which finish the clear after reset (0.012 in both releases). The left
candidate reads stay as they were: nothing about their use is known when
they are issued, so 63% of them are still dropped. The right-map reads that
are still dropped (2.8%) are those that a claim in flight overrides, which
is decided after the read. The full table of each macro is in
``build/power/tables/tables.rst`` of the run.

Clock gates
-----------

=====  ========================  ============  ===========  =============
level  registers                 all           behind a     no clock
                                               gate
=====  ========================  ============  ===========  =============
top    flops                     5,876         5,267        110 (spares)
part.  flops                     5,699         5,222        54 (spares)
part.  lockup latches            137           127          0
=====  ========================  ============  ===========  =============

Each gate's mean enable is the share of its clock's pulses that pass it,
the mean over a group of like gates and, in the partition, over the four
instances' runs. Registers are those whose nearest gate it is, lockups
included.

=========  ============================================  =====  =========  ========  =======  ====
level      gates                                         count  registers  workload  paced    idle
=========  ============================================  =====  =========  ========  =======  ====
top        ``u_census`` FIFO entries                     32     1,648      0.022     0.019    0
top        ``u_census`` boundary registers               4      335        0.391     0.298    0
top        ``u_census.u_input_gate``                     1      145        0.862     0.605    0
top        ``u_census.u_order_gate``                     1      65         0.862     0.605    0
top        ``u_seam`` lanes' left arrays                 3      1,137      0.046     0.038    0
top        ``u_seam`` lanes' right arrays                3      993        0.046     0.038    0
top        ``u_seam`` lanes' check pipelines             3      394        0.048     0.040    0
top        ``u_seam`` lanes' port registers              3      107        0.093     0.078    0
top        ``u_seam.u_bounds_gate``                      1      115        0.000     0.000    0
top        ``u_seam.u_statistics_gate``                  1      33         0.158     0.132    0
top        ``u_output`` buffers                          4      353        0.039     0.032    0
top        ``u_output.u_output_gate``                    1      90         0.155     0.129    0
part.      ``u_solver.u_branch_gate``                    1      11         0.897     0.749    0
part.      ``u_solver.u_stage_gate``                     1      38         0.870     0.870    0
part.      ``u_solver.u_address_gate``                   1      19         0.926     0.926    0
part.      ``u_solver.update`` check, decide, hold       3      127        0.519     0.519    0
part.      ``u_solver.seam.u_seam_gate``                 1      119        0.067     0.067    0
part.      ``u_solver.label.u_label_gate``               1      55         0.173     0.173    0
part.      ``u_solver.out.u_fill_gate``                  1      79         0.173     0.173    0
part.      ``u_solver.fifo`` slots                       8      720        0.005     0.005    0
part.      ``u_solver.u_row_gate``                       1      22         0.000     0.000    0
part.      ``u_solver.u_clear_gate``                     1      10         0.018     0.000    0.012
part.      ``u_census_port`` main and skid               2      122        0.179     0.149    0
part.      ``u_map_port`` main and skid                  2      178        0.039     0.032    0
part.      ``u_request_gate``                            1      64         0.057     0.048    0
part.      ``u_reply_gate``                              1      42         0.047     0.039    0
part.      ``u_front_end.u_sequence_gate``               1      59         0.723     0.604    0
part.      ``u_front_end.u_right_gate``                  1      27         0.155     0.129    0
part.      left and right banks' read-data registers     4      133        0.206     0.172    0
part.      left and right maps' read-data registers      2      35         0.718     0.600    0
part.      front end's gates of the base                 10     3,450      0.17-.19  .14-.16  0
part.      observe registers of the base                 6      39         0         0        0
=========  ============================================  =====  =========  ========  =======  ====

The row gate and the bounds gate open for one cycle a row, which rounds to
0.000. The clear gate is open for the 351 cycles of the right map's clear
after reset. Register power behind a gate and without one:

=========  ========  ==============  =======  ===============  =======
level      run       base gated mW   3.0      base ungated mW  3.0
=========  ========  ==============  =======  ===============  =======
top        workload  0.000           3.020    25.396           2.047
top        idle      0.000           0.123    30.530           2.072
partition  workload  22.840          29.498   45.894           11.110
partition  idle      0.009           0.018    48.691           9.370
=========  ========  ==============  =======  ===============  =======

Estimates
---------

* The SRAM rows rest on the kit's Liberty models, which give each clock pin
  one energy a state and no dependence on slew or load, priced by the check
  as if the pins were independent. Priced from the monitor's counted states
  instead, the 1P banks read 22.023 mW where the check gives 19.378 mW in
  the workload run, so the check reads 12% low (11% in the base), and the
  2P maps 22.910 against 22.939 mW.
* The check prices a holding register's clock pin as if D and Q were
  independent (Power run 01, Weaknesses), so the base's ungated registers
  read high in its idle run and low in its busy runs. Gated registers do
  not see that pricing while their gate is shut, so part of the idle gain
  at the top and in the solver is that pricing.
* The activity comes from a simulation without cell delays, so glitch
  power is left out in both releases.
* The tree what-if's figures in ``runs/clock_tree_01.rst`` price each gated
  branch at an estimated mean enable of 0.18 and are not this run's.

Not measured
------------

Power at the slow and fast corners, the drop of the 3.0 layouts beyond the
sign-off's IR check, and the step-3 top were not measured. The power of
the observe trees is unchanged by design and was not looked at further.
``make power-controls`` was run on these runs and stopped on each of its
eight broken inputs.
