Power run 03: main after release 3.0
====================================

This run measures the final layouts of main (partition run
``lrc_stripe_09``, top run ``criffel_lrc_13``) the way Power run 02
measured release 3.0: the sign-off command's own power check at
``typ_1p20V_25C``, with the activity of the top-level testbench's
``workload``, ``paced`` and ``idle`` runs, as five runs a test (the top, and
the partition's final netlist at each of ``u_stripe0`` to ``u_stripe3``),
and the partition's own sign-off run. The chip is their sum.

The layouts are those of the working build at commit ``8259a03``, copied by
``make power-layouts`` (``build/power/layouts.txt``); the partition's final
DEF (SHA-256 ``8369c821...``) equals that of the clean checkout of
``runs/signoff_11.rst`` at ``d2d302c``, whose only change against
``8259a03`` is an assertion, and the top's is compared there. ``make
power-breakdown`` made every figure below.

Goals
-----

::

    power_breakdown: goal workload: chip 130.982 mW, at most 170.0 mW: met
    power_breakdown: goal paced: chip 113.442 mW, at most 150.0 mW: met
    power_breakdown: goal idle: chip 25.924 mW, at most 50.0 mW: met

================================  =========  =========  ========  ======
figure                            3.0        main       goal      state
================================  =========  =========  ========  ======
chip, workload run                126.926    130.982    170       met
chip, paced run                   109.925    113.442    150       met
chip, idle run                    24.294     25.924     50        met
sign-off ``power_mw``, partition  28.278     29.119     35        met
sign-off's sum at the top         123.739    127.724    170       met
================================  =========  =========  ========  ======

All figures are in mW. The sign-off's sum is the top's own cells plus four
times the partition's own sign-off run.

Chip
----

========  ==========  =======  =======
run       part        3.0      main
========  ==========  =======  =======
workload  top         10.629   11.249
workload  partitions  116.298  119.733
workload  chip        126.926  130.982
paced     top         9.512    10.086
paced     partitions  100.413  103.356
paced     chip        109.925  113.442
idle      top         5.044    5.579
idle      partitions  19.251   20.345
idle      chip        24.294   25.924
========  ==========  =======  =======

By group, the chip:

==================  ==============  ======  ===========  ======  ==========  ======
group               workload 3.0    main    paced 3.0    main    idle 3.0    main
==================  ==============  ======  ===========  ======  ==========  ======
clock network       17.759          21.674  16.291       19.743  9.277       10.696
registers           45.904          46.104  40.001       40.117  11.765      11.961
combinational       20.883          20.820  17.559       17.505  0.323       0.337
SRAM 1P 512x32 *    19.400          19.403  16.775       16.777  1.078       1.078
SRAM 2P 512x16 *    22.941          22.941  19.260       19.260  1.814       1.814
leakage             0.040           0.040   0.040        0.040   0.038       0.039
==================  ==============  ======  ===========  ======  ==========  ======

Rows marked * are the power check's estimates, as in Power run 02.

The rise of 4.1 mW in the workload run is the clock network's: the
partitions' trees draw 16.9 mW in all against 13.6 mW, and the top's
4.1 mW against 3.5 mW. The partition's tree is longer at this outline
(1.72 ns of latency at the slow corner against 1.43 ns in run 08). This
run did not isolate which of the outline, the gates' reset term and the
port window gave the longer tree. The registers, the logic and the SRAMs
draw what they drew in 3.0, within 0.2 mW.

The full tables (units, SRAM ports, gates) are ``build/power/tables/tables.rst``
of the run; they are not committed.
