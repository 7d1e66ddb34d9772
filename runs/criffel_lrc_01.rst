criffel_lrc run 01: cells far from their logic
==============================================

The first placement used the stand-in partition of 1.30 x 1.11 mm, rows in
every free part of the core (spine, channel and the 30 um margins) and a
placement density of 0.55. Synthesis had estimated the top at 0.46 mm2 of
cells, which is about three quarters of the spine, so the placer spread a
quarter of the logic into the margins and the channel, up to a millimetre
from the logic that it belongs to. The worst path ran between two census
registers, one at the west margin and one in the south margin::

    u_census.main_word[71]$_DFFE_PP_ (7.68, 1859.76)
    ...  load_slew9504/X (sg13g2_buf_2)   10.12
    u_census.main_word[63]$_DFFE_PP_/D    11.18   -3.97 (VIOLATED)

===================  ===========  ===========
figure               run 01       run 02
===================  ===========  ===========
rows                 everywhere   spine, channel
placement density    0.55         0.72
setup WNS, placed    -3.97 ns     -0.06 ns
setup TNS, placed    -3236.5 ns   -0.06 ns
===================  ===========  ===========

Fix: rows stay only in the spine and in the channel, the density rises to
0.72 and global placement is timing-driven. Run 02 placed within 0.06 ns,
which repair after the tree closed.
