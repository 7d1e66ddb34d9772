# Sign-off's antenna check read one net into a partition at 1% over the
# limit where the router's own check passed, so diodes go in at a 10% margin.
repair_antennas -ratio_margin 10 -iterations 3
check_antennas
