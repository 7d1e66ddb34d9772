criffel_lrc run 02: the channel filled with logic
=================================================

With rows in the channel between the partition rows, the output arbiter and
parts of the census logic were placed along the channel towards the map and
census pins. Global routing then failed there::

    [WARNING GRT-9012] 8% of the die asks for more than detailed routing can
    fill, up to 444% near (2030.4, 1180.8) um.
    [WARNING GRT-1285] 1807 nets must cross the edge of the area from
    (352.8, 864.0) to (2656.8, 1454.4) um, but at these settings the router
    counts 1097 tracks across it
    Metal2   64839   68161   105.12%

The channel is 40 um high and carries the 178 census and map wires on
Metal3 and Metal5; cells there add pin traffic and long detours.

Fix: the channel keeps no rows, so its wires pass without repeaters (the
port budgets leave over 3 ns for 1.3 mm). At the same time the stand-in was
resized to the partition's own floorplan (1296 x 952.56 um), which leaves a
band of 315 um across the die beside the partition rows; its rows reach
600 um either side of the spine.

The next placement had a setup WNS of 0, but global routing failed again
(run 03).
