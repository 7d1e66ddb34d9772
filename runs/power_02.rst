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

The layouts are those of the working build at commit ``34d143f``, which
the clean checkout of ``runs/signoff_10.rst`` built again, copied by ``make
power-layouts`` (their checksums are in ``build/power/layouts.txt``; the
partition's final DEF has SHA-256 ``32355e19...`` and the top's
``457afdf2...``). ``make power-breakdown`` then made every figure below and
set the base's figures (``runs/power_01_figures.json``, written by the same
script on Power run 01's runs) beside them.

Goals
-----

The breakdown checks the chip against its goals and fails over any of them
(``make power-tables``; the control ``a chip figure over its goal`` of
``make power-controls`` stops it with a goal of 0.001 mW)::

    power_breakdown: goal workload: chip 126.926 mW, at most 170.0 mW: met
    power_breakdown: goal paced: chip 109.925 mW, at most 150.0 mW: met
    power_breakdown: goal idle: chip 24.294 mW, at most 50.0 mW: met

================================  =========  =========  ========  ======
figure                            base       3.0        goal      state
================================  =========  =========  ========  ======
chip, workload run                206.941    126.926    170       met
chip, paced run                   190.792    109.925    150       met
chip, idle run                    116.913    24.294     50        met
sign-off ``power_mw``, partition  41.382     28.278     35        met
sign-off's sum at the top         204.053    123.739    170       met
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
3.0   the partition at the 2.0 outline, the  10.63 / 9.51    29.29 / 25.27   28.28
      scan inputs' hold ECO (``34d143f``)    / 5.04          / 4.81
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
buffer choice that the partition's flow could take. Step 5's partition
had followed the smaller cell area to a shorter outline; held at the
outline of 2.0, with its lower density, it draws 0.38 mW less a stripe in
every run.

Chip
----

========  ==========  =======  =======  =========
run       part        base mW  mW       change mW
========  ==========  =======  =======  =========
workload  top         38.526   10.629   -27.897
workload  partitions  168.415  116.298  -52.118
workload  chip        206.941  126.926  -80.014
paced     top         38.507   9.512    -28.995
paced     partitions  152.285  100.413  -51.872
paced     chip        190.792  109.925  -80.867
idle      top         42.492   5.044    -37.448
idle      partitions  74.422   19.251   -55.171
idle      chip        116.913  24.294   -92.619
========  ==========  =======  =======  =========

By group, the chip:

==================  =============  ======  ==========  ======  =========  ======
group               workload base  3.0     paced base  3.0     idle base  3.0
==================  =============  ======  ==========  ======  =========  ======
clock network       39.905         17.759  38.944      16.291  34.058     9.277
registers           94.109         45.904  89.924      40.001  79.212     11.765
combinational       21.726         20.883  18.376      17.559  0.713      0.323
SRAM 1P 512x32 *    24.496         19.400  21.134      16.775  1.078      1.078
SRAM 2P 512x16 *    26.664         22.941  22.374      19.260  1.814      1.814
leakage             0.041          0.040   0.041       0.040   0.039      0.038
==================  =============  ======  ==========  ======  =========  ======

Rows marked * are estimates (see Estimates).

Units
-----

Top, from the top runs (mW):

========================  =============  =====  ==========  =====  =========  =====
unit                      workload base  3.0    paced base  3.0    idle base  3.0
========================  =============  =====  ==========  =====  =========  =====
seam resolver             12.831         1.307  13.203      1.289  16.167     1.023
FIFOs and front end       11.113         4.235  10.751      3.454  11.571     0.375
clock tree                11.250         3.468  11.250      3.222  11.250     2.416
output arbiter            2.176          0.348  2.152       0.296  2.357      0.047
register file and port    0.574          0.575  0.575       0.575  0.575      0.575
MBIST controller          0.381          0.381  0.382       0.381  0.382      0.381
TAP                       0.108          0.108  0.108       0.108  0.108      0.108
resets                    0.045          0.045  0.045       0.045  0.045      0.045
rest                      0.046          0.162  0.042       0.141  0.037      0.073
========================  =============  =====  ==========  =====  =========  =====

Partitions, the four instances' runs added (mW):

=================  =============  ======  ==========  ======  =========  =====
unit               workload base  3.0     paced base  3.0     idle base  3.0
=================  =============  ======  ==========  ======  =========  =====
candidate banks *  28.767         21.477  25.193      18.618  4.370      1.734
working maps *     27.758         23.924  23.385      20.083  2.505      1.876
clock tree         28.448         13.566  27.501      12.407  22.691     6.517
solver             22.956         4.724   22.887      4.126   25.622     1.011
cost lanes         20.676         20.887  17.864      18.037  4.174      4.182
diagonal minima    14.989         14.256  12.701      12.013  0.602      0.042
census window      7.415          7.425   6.121       6.130   0.040      0.039
compare trees      2.480          2.508   2.212       2.235   0.951      0.954
observe registers  1.743          1.366   1.477       1.159   0.047      0.048
winner-take-all    1.070          1.060   0.974       0.965   0.559      0.559
MBIST collars      0.963          0.945   0.960       0.944   0.947      0.936
rest               11.150         4.160   11.010      3.696   11.913     1.354
=================  =============  ======  ==========  ======  =========  =====

The idle gains by unit, which the plan's last review finding asked for, add
up to 92.6 mW against the 66.9 mW that the idle goal needed: 37.4 mW at the
top (seam resolver 15.1, FIFOs 11.2, tree 8.8, arbiter 2.3) and 55.2 mW in
the partitions (solver 24.6, tree 16.2, the rest 10.6, banks and maps 3.3).
The trees' share is 25.0 mW. The stripes are within 2.5% of each other in
every run (28.651 to 29.348 mW in the workload run). In the idle run the
partitions' ungated registers, the cost lanes' history registers that no
gate covers, and the trees down to the gates still draw 19.3 mW.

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
part.  lockup latches            143           118          0
=====  ========================  ============  ===========  =============

Each gate's mean enable is the share of its clock's pulses that pass it,
the mean over a group of like gates and, in the partition, over the four
instances' runs. Registers are those whose nearest gate it is, lockups
included.

=========  ============================================  =====  =========  ========  =======  ====
level      gates                                         count  registers  workload  paced    idle
=========  ============================================  =====  =========  ========  =======  ====
top        ``u_census`` FIFO entries                     32     1,641      0.022     0.019    0
top        ``u_census`` boundary registers               4      336        0.391     0.298    0
top        ``u_census.u_input_gate``                     1      146        0.862     0.605    0
top        ``u_census.u_order_gate``                     1      65         0.862     0.605    0
top        ``u_seam`` lanes' left arrays                 3      1,137      0.046     0.038    0
top        ``u_seam`` lanes' right arrays                3      993        0.046     0.038    0
top        ``u_seam`` lanes' check pipelines             3      393        0.048     0.040    0
top        ``u_seam`` lanes' port registers              3      106        0.093     0.078    0
top        ``u_seam.u_bounds_gate``                      1      115        0.000     0.000    0
top        ``u_seam.u_statistics_gate``                  1      33         0.158     0.132    0
top        ``u_output`` buffers                          4      352        0.039     0.032    0
top        ``u_output.u_output_gate``                    1      89         0.155     0.129    0
part.      ``u_solver.u_branch_gate``                    1      11         0.897     0.749    0
part.      ``u_solver.u_stage_gate``                     1      38         0.870     0.870    0
part.      ``u_solver.u_address_gate``                   1      19         0.926     0.926    0
part.      ``u_solver.update`` check, decide, hold       3      126        0.519     0.519    0
part.      ``u_solver.seam.u_seam_gate``                 1      119        0.067     0.067    0
part.      ``u_solver.label.u_label_gate``               1      55         0.173     0.173    0
part.      ``u_solver.out.u_fill_gate``                  1      79         0.173     0.173    0
part.      ``u_solver.fifo`` slots                       8      716        0.005     0.005    0
part.      ``u_solver.u_row_gate``                       1      22         0.000     0.000    0
part.      ``u_solver.u_clear_gate``                     1      10         0.018     0.000    0.012
part.      ``u_census_port`` main and skid               2      122        0.179     0.149    0
part.      ``u_map_port`` main and skid                  2      177        0.039     0.032    0
part.      ``u_request_gate``                            1      64         0.057     0.048    0
part.      ``u_reply_gate``                              1      42         0.047     0.039    0
part.      ``u_front_end.u_sequence_gate``               1      59         0.723     0.604    0
part.      ``u_front_end.u_right_gate``                  1      27         0.155     0.129    0
part.      left and right banks' read-data registers     4      133        0.206     0.172    0
part.      left and right maps' read-data registers      2      35         0.718     0.600    0
part.      front end's gates of the base                 10     3,450      0.17-.19  .14-.16  0
part.      observe registers of the base                 6      36         0         0        0
=========  ============================================  =====  =========  ========  =======  ====

The row gate and the bounds gate open for one cycle a row, which rounds to
0.000. The clear gate is open for the 351 cycles of the right map's clear
after reset. Register power behind a gate and without one:

=========  ========  ==============  =======  ===============  =======
level      run       base gated mW   3.0      base ungated mW  3.0
=========  ========  ==============  =======  ===============  =======
top        workload  0.000           3.016    25.396           2.047
top        idle      0.000           0.123    30.530           2.077
partition  workload  22.840          29.509   45.894           11.354
partition  idle      0.009           0.018    48.691           9.566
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
