Hand-off constraints: resolved SDC against the project's
=========================================================

The project's constraint files count every port delay from the mean clock
arrival of the registers, through a helper of the sign-off command that an
integrator does not have. ``make handoff`` therefore writes each level's
constraints again with the port delays resolved to numbers, one file for each
mode and corner, and times the written file alone against the same layout.
The figures below come from ``make handoff HANDOFF_BUILD=`` on the build of
run ``criffel_lrc_09`` (the partition of run ``lrc_stripe_06``), in which
each level's SPEF is the final DEF extracted with the kit's rules and scaled
to the corner as sign-off scales it. The first run of the target, on the
layout of run ``criffel_lrc_08`` with the flow's own nominal extraction, gave
the same pattern (partition hold 0.238 ns from the source file against
0.171 ns resolved at the slow corner, top capture setup 6.520 against
6.292 ns).

Method
------

For each level, mode and corner, one timing session reads the final database,
the corner's Liberty and the level's SPEF for the corner, sets ``clock_tree_built`` and reads
the mode's file from ``constraints/``. It writes the constraints as the timer
holds them (``write_sdc``) and replaces each reference pin by that register's
clock latency at the corner: the late latency is added to an input's ``-max``
and subtracted from an output's ``-min``, the early latency is added to an
input's ``-min`` and subtracted from an output's ``-max``. A second session
reads only the written file. Both record the worst setup and hold slack and
the setup and hold slack of every port, with clock reconvergence credit and
without it.

``scripts/check_handoff_sdc.py`` holds each pair to a tolerance of 0.001 ns
(the files carry 1 fs). Without credit, the worst slacks and every port's
slack must agree. With credit, a port's slack must either agree or equal its
slack without credit, and the worst slack must equal the one that this
predicts from the source. A missing record or line fails.

Result
------

All 24 constraint sets passed, the typical corner included. Worst slack in
ns, with the number of port slacks that lost their credit and the largest
loss:

===========  =======  ======  ============  ==============  ===========  =============  ===========  =======  =====
level        mode     corner  setup source  setup resolved  hold source  hold resolved  credit lost  largest  check
===========  =======  ======  ============  ==============  ===========  =============  ===========  =======  =====
lrc_stripe   func     slow    0.243         0.243           0.271        0.212          296          0.122    pass
lrc_stripe   func     typ     2.219         2.219           0.140        0.115          296          0.077    pass
lrc_stripe   func     fast    2.909         2.909           0.082        0.066          296          0.026    pass
lrc_stripe   mbist    slow    0.243         0.243           0.271        0.212          296          0.122    pass
lrc_stripe   mbist    typ     2.219         2.219           0.140        0.115          296          0.077    pass
lrc_stripe   mbist    fast    2.909         2.909           0.082        0.066          296          0.026    pass
lrc_stripe   shift    slow    17.052        17.052          0.271        0.212          296          0.122    pass
lrc_stripe   shift    typ     18.219        18.219          0.140        0.115          296          0.077    pass
lrc_stripe   shift    fast    18.909        18.909          0.082        0.066          296          0.026    pass
lrc_stripe   capture  slow    7.052         7.052           0.271        0.212          296          0.122    pass
lrc_stripe   capture  typ     8.219         8.219           0.140        0.115          296          0.077    pass
lrc_stripe   capture  fast    8.909         8.909           0.082        0.066          296          0.026    pass
criffel_lrc  func     slow    1.152         1.152           0.202        0.202          328          0.222    pass
criffel_lrc  func     typ     2.522         2.522           0.102        0.102          328          0.142    pass
criffel_lrc  func     fast    3.236         3.236           0.052        0.052          328          0.093    pass
criffel_lrc  mbist    slow    1.152         1.152           0.202        0.202          328          0.222    pass
criffel_lrc  mbist    typ     2.522         2.522           0.102        0.102          328          0.142    pass
criffel_lrc  mbist    fast    3.236         3.236           0.052        0.052          328          0.093    pass
criffel_lrc  shift    slow    7.306         7.306           0.202        0.202          328          0.222    pass
criffel_lrc  shift    typ     7.587         7.587           0.102        0.102          328          0.142    pass
criffel_lrc  shift    fast    7.735         7.735           0.052        0.052          328          0.093    pass
criffel_lrc  capture  slow    7.148         7.020           0.202        0.202          328          0.222    pass
criffel_lrc  capture  typ     7.587         7.587           0.102        0.102          328          0.142    pass
criffel_lrc  capture  fast    7.735         7.735           0.052        0.052          328          0.093    pass
===========  =======  ======  ============  ==============  ===========  =============  ===========  =======  =====

What differs
------------

Where a reference pin serves as the capture clock of an output, the timer
removes the pessimism of the clock path that the launching register shares
with the reference register, since the two derates (0.95 early, 1.05 late)
cannot both act on one buffer. A resolved delay counts from the ideal edge and
shares no clock path with anything inside, so that credit is lost. The output
``cs_ready`` of the partition at the slow corner showed it in the first run
of the target:

==========  =========================  ========
file        credit on the clock path   setup
==========  =========================  ========
source      0.068 ns                   1.586 ns
resolved    none                       1.518 ns
==========  =========================  ========

Inputs lose nothing, because the timer gives no credit between a reference
pin that launches an input and the register that captures it. The resolved
files are therefore never optimistic. They are pessimistic on output paths by
up to 0.122 ns in the partition and 0.222 ns at the top (slow corner, column
"largest" above), which moves the partition's worst hold from 0.271 to
0.212 ns and the top's worst setup in capture from 7.148 to 7.020 ns. In
every set the setup and hold slack of each output port lost its credit,
each one exactly down to the source's slack without credit, and no input's
slack changed.

Because the resolved delays include each corner's clock arrival, they differ
from corner to corner (the top's ``tdo`` has ``-max`` 9.585 ns at the slow
corner against 10.0 ns in the project's file), so there is one file for each
mode and corner.

The file of the partition's func mode at the slow corner was also read alone
into a stock OpenSTA with the final netlist and SPEF. It gave 0.2395 ns setup
and 0.1706 ns hold, against 0.231 and 0.171 ns in the timing tool. The setup
difference comes from the two timers' delay calculation and was not judged.

Seen to fail
------------

The check was run on a copy of the records with the partition's func file at
the slow corner edited and timed again alone:

* ``cfg_margin[2]`` ``-max`` raised by 2 ps (5.138646 to 5.140646 ns)::

     check_handoff_sdc: FAIL lrc_stripe_func_slow: cfg_margin[2] setup without credit 3.2494 against 3.2474
     check_handoff_sdc: FAIL lrc_stripe_func_slow: cfg_margin[2] setup 3.2494 against 3.2474 (without credit 3.2494)
     check_handoff_sdc: 24 of 24 constraint sets compared within 0.001 ns: fail

* the same delay raised by 50 ps, which failed alike, and
* the top's shift record at the fast corner removed, which failed with
  ``23 of 24 constraint sets compared``.

The worst slack of the design did not move in either edit, so only the port
comparison found them.

Other checks of the target were seen to fail too: the scan trace on the
partition's floorplan database, whose chains are not stitched (``0 chains
found, 8 expected``); the top's chains against a partition trace with one
chain's end changed; a SCANCHAINS section with one flop swapped for another
of the partition (``not wired to the element before it``) and with a name
that does not exist (the DEF reader stops); the top's views of the partition
with one Liberty file changed (``the top was built on another
lrc_stripe_fast.lib``); and a missing top build (``handoff: missing``).

Release 1.1
-----------

``make handoff`` on the working build of release 1.1 (the top from the ECO's
database, the partition unchanged) passed again with all 24 sets. Only rows of the
top's shift and capture modes moved, by the ECO's 0.030 ns at most
(``runs/criffel_lrc_eco1.rst``). The top's rows of those modes:

===========  =======  ======  ============  ==============  ===========  =============  ===========  =======  =====
level        mode     corner  setup source  setup resolved  hold source  hold resolved  credit lost  largest  check
===========  =======  ======  ============  ==============  ===========  =============  ===========  =======  =====
criffel_lrc  shift    slow    7.276         7.276           0.202        0.202          328          0.222    pass
criffel_lrc  shift    typ     7.569         7.569           0.102        0.102          328          0.142    pass
criffel_lrc  shift    fast    7.723         7.723           0.052        0.052          328          0.093    pass
criffel_lrc  capture  slow    7.148         7.020           0.202        0.202          328          0.222    pass
criffel_lrc  capture  typ     7.569         7.569           0.102        0.102          328          0.142    pass
criffel_lrc  capture  fast    7.723         7.723           0.052        0.052          328          0.093    pass
===========  =======  ======  ============  ==============  ===========  =============  ===========  =======  =====

Not checked
-----------

The resolved files were not read by any other vendor's timer. They keep the
project's exceptions but not the comments beside them, and name the driving
cell without its library, so a reader must have the cell library of the
corner loaded. The figures above belong to this build of the top and will
change when it is rebuilt.
