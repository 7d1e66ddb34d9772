criffel_lrc run 03: the band south of the partitions
====================================================

The partition rows were placed at the north edge, leaving the band at the
south, where the register port, TAP and clock pins are. The process
monitor's keep-out (Metal1 to Metal4 blocked, 400 um above the south edge)
then sits in the spine right above the band, and all vertical wiring between
the band and the rest of the spine has to pass it in two corridors, 152 um
west of it and 52 um east of it.

==========================  ===========  ===========
figure                      run 03       run 04
==========================  ===========  ===========
band                        south        north
tightest gcell              342 %        117 %
edges short of tracks       2097         0
global route                failed       passed
==========================  ===========  ===========

With a Metal2 adjustment of 0.45 (from the partition's 0.65) and a 40%
density cap beside the keep-out, the router still reported::

    [WARNING GRT-1285] 824 nets must cross the edge of the area from
    (0.0, 0.0) to (3015.8, 1288.8) um, but at these settings the router
    counts 741 tracks across it

Fix: the partition rows moved to the south edge and the band to the north,
so the keep-out is passed only by the wires of the south pins. The east
corridor became a full placement blockage and the Metal2 adjustment went
down to 0.35. Run 04 routed with 0 violations and wrote the first GDS with the
stand-in views.
