criffel_lrc run 05: a rail that no via reached
==============================================

The drop analysis at the partitions' own power (40 mW each) found 2.85% on
VDD, against 1.28%. The lowest voltages lay on one row just above each
north partition::

    u_census.main_word[40]$_DFFE_PP_  VDD  Metal1  (826.6, 1977.4)  1.1658 V
    [WARNING PDN-0257] Rails beside macro u_stripe2 have no via up over two
    pitches of the straps: VDD (726.24, 1976.72) - (1337.18, 1977.16)

The row started 1.26 um from the partition, whose abstract bloats its
obstructions on Metal1 to Metal5, so no via stack reached TopMetal1 along
600 um of that rail. Rows now keep 4 um from the partitions.

That cost rows along the partition edges, and global routing failed on the
wires between the north band and the south partitions::

    [WARNING GRT-1285] 1423 nets must cross the edge of the area from
    (36.0, 1029.6) to (1692.0, 1735.2) um, but at these settings the router
    counts 1182 tracks across it

Lower layer adjustments (0.25 on Metal2, 0.30 on Metal3, 0.05 above) left
1718 edges short. The band held most of the logic, far from the south
partitions. The partition rows are now centred, with a band of 187 um at
each end, so the logic splits between them.

===========================  ============  ============
figure                       before        after
===========================  ============  ============
VDD drop, workload           2.85 %        0.87 %
VSS drop, workload           0.88 %        0.89 %
global route                 failed        passed
edges short of tracks        2043          0
===========================  ============  ============
