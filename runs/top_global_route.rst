Top global route
================

The placed top of the run "Top placed with the completion register in the
middle channel" was routed globally by the flow's own stage, in the same
``make sched_top-global_route`` call. The route did not close, so no detailed
routing was started and the top has no final DEF or GDS. This record gives the
overflow, its causes and the floorplan changes that were tried.

Overflow
--------

With a quarter of every layer's tracks held back, as the tile routes, a global
route of the first run's clock tree database (the flow on the same sources,
before the last synthesis) left 11% of the die over capacity. Held back a quarter on M2 and M3 but only a tenth on M4 to M7, which
the top's settings now give, the stage's route left 9%, with the worst gcell at
617% of what detailed routing can fill near (98.0, 155.0) um and 37,199 tracks
of overflow on 26,922 gcell edges, 14,588 of them short of free tracks::

   flow: global route slow setup wns -244.4 ps tns -123198.8 ps, hold wns 4.7 ps tns 0.0 ps
   flow: global route fast setup wns 264.3 ps tns 0.0 ps, hold wns -16.7 ps tns -932.6 ps

The stage's repair on the routes' wires gained nothing. Its design repair was
taken back because the rows had no room for its cells, setup repair
did not lower the worst slack, and hold repair put buffers on the shift paths,
which the stage times with the scan enable free. Setup got worse and the
overflow stayed at 9% of the die, the worst gcell at 366%::

   flow: repaired slow setup wns -405.3 ps tns -164053.2 ps, hold wns 21.1 ps tns 0.0 ps
   flow: repaired fast setup wns 220.3 ps tns 0.0 ps, hold wns 5.2 ps tns 0.0 ps

The congestion reports were summed by area of the floorplan, the first column
from the first run and the second from the stage. Each gcell is 0.57 um square,
and the overflow is in tracks over all layers of a direction.

=============================================  ===========  =================  =================
Area                                           Direction    Quarter held back  Tenth held back
=============================================  ===========  =================  =================
north strip                                    horizontal   28,807             2,105
west inner channel                             vertical     25,360             17,892
west edge of tile 5 (pins to the channel)      horizontal   5,713              7,432
east edge of tile 7 (pins to the channel)      horizontal   5,654              7,206
east inner channel                             vertical     40                 383
=============================================  ===========  =================  =================

North strip
-----------

A horizontal gcell edge in the north strip holds 21.5 tracks on average once a
quarter is held back, about 38 tracks a micron as the floorplan assumed, and
18.9 where a VDD or VSS strap of M7 takes its stacked vias down to the M2 rails.
In the first run, between x = 120 um and x = 260 um, 880 to 1,180 net pieces
with all their pins in the strip cross each vertical line, against about 920 tracks, mostly the
dispatch slots on their way to every tile's crossbar and the repeaters of those
wires. Holding back a tenth of M4 to M7 leaves 2,105 tracks of overflow there.
A north strip of 32.4 um (120 rows) with the same settings left only 467, but
setup after the tree came to -60.4 ps against -0.7 ps, and the outline grew
8.1 um over the specification's.

West inner channel
------------------

Beside the north row (tiles 5 and 7) the channel is over capacity along its
whole 83 um. Its 21 gcell columns hold 538 vertical tracks, and about 670 are
used. South of the row channel the same channel is not congested, and the east
inner channel carries 383 tracks of overflow in all. The cause is the
scoreboard's set and clear logic, which the timing-driven placement puts in
that part of the channel, between the bus copies and the completion register in
the middle channel, the clamped west buses and the ready flops in the north
strip. In the first run's clock tree database the channel held 3,475 cells,
1,960 of them logic whose only loads are the scoreboard's ready flops and 1,448
repeaters, and 1,652 of the nets in its congested gcells had every pin inside
the channel. The overflow on the edges of tiles 5 and 7 is the same congestion
at the pins that face the channel, since the east inner channel's tile edges
show almost none.

Floorplans tried
----------------

Each was run from the floorplan to the clock tree with copies of the top's
scripts under ``build/sched_top/work`` and routed globally there, so none of
them is in the flow. Setup is at the slow corner after the tree and repair,
and the last column names the largest overflow left. Tries e1 and e2 ran on the
netlist before the last synthesis, which moved one assertion out of the RTL.

======  ===================================================================  =========  ================  ===========================
Try     Change                                                               Setup      Die over (share)  Where the overflow went
======  ===================================================================  =========  ================  ===========================
e1      logic that feeds only north-strip registers held in the north strip  -118.5 ps  17% (quarter)     north strip 103,451
e2      e1 with a north strip of 32.4 um                                     -224.6 ps  11% (quarter)     north strip 59,150
e3      soft blockages over both inner channels, north strip 32.4 um         -429.3 ps  15% (quarter)     row channel 34,961
e4      e3 with routability-driven placement                                 -278.8 ps  19% (quarter)     row channel 54,822
e6      scoreboard set and clear logic held in the row channel               -490.9 ps  29% (quarter)     north strip 56,341
e7      scoreboard's ready flops fixed over the middle of the north strip    -51.4 ps   16% (quarter)     north strip 72,644
e8      e7 with its set and clear logic held in the middle channel           -295.5 ps  30% (tenth)       north strip 66,764
e10     north strip of 32.4 um                                               -60.4 ps   7% (tenth)        west inner channel 19,374
e12     soft blockage over the west inner channel beside the north row       -204.3 ps  14% (tenth)       row channel 17,805
e14     both inner channels 18 um wide                                       -63.3 ps   6% (tenth)        west inner channel 10,316
e15     e14 with a north strip of 32.4 um                                    -55.1 ps   4% (tenth)        west inner channel 11,639
======  ===================================================================  =========  ================  ===========================

Routed again with a tenth held back on M2 and M3 as well, try e10 still left
13,254 tracks of overflow in the west inner channel and 7% of the die over
capacity. Wherever the scoreboard's logic was moved, its wires took the new
place's tracks and setup after the tree lost 50 to 490 ps. Part of that loss is the
clock tree, which varies from run to run (see below), so those slacks compare
the floorplans only roughly. None within the specification's outline removed
the overflow.

Only more room where the logic wants to be helped. With both inner channels
18 um wide (the die 12 um wider), the worst gcell came down from 617% to 147%
of what detailed routing can fill, and only 9 gcell edges were left with more
wires than free tracks, against 14,588 in the flow's route. 6% of the die
was over capacity, with 13,108 tracks over 115%, which the router judged a die
that may close or stay open.

With the north strip of 32.4 um as well (try e15) 3.8% of the die stayed above
capacity and the router gave no such warning. Both cost about 60 ps of setup
after the tree, and both break the specification's limit of 12 um on channels,
so neither was taken into the flow. They were not routed in detail.

Clock tree
----------

In the flow's run the tiles of the west half are not clocked together. At the
slow corner the clock reaches the pins of tiles 5 and 7 at 316 ps and 314 ps,
and those of tiles 4 and 6 at 450 ps and 444 ps, 130 ps apart against the
50 ps that the wakeup loop's budget allows between tiles of one half. The
east tiles lie within 8 ps of each other (431 to 439 ps). The tree builder
reports the registers 260 ps apart although ``-max_skew`` is 60 ps.
The west loop still met setup by 22.1 ps after the tree, and the skew is left
open.

Sign-off
--------

No routed top existed in time, so the five timing checks were run on the
global-routed database instead, with
``signoff run signoff/sched_top.toml --only slack,electrical,sdc,constrained,exceptions -D layout=global_route -j 3 --out build/signoff/sched_top_global_route``.
All five failed before timing anything, because the global route writes no
wires into the DEF and sign-off times only extracted wires::

   ERROR slack        0 of 1 items passed, 7 s
           error run: extraction found no routed net
   SIGNOFF FAIL sched_top (not signed off): 0 passed; failed: slack, electrical, sdc, constrained, exceptions

The same five checks fail on the database before the stage's repair. Each is
listed in ``signoff/pending``. The early run of sign-off, which needs no wires,
passed on the same database with
``signoff run signoff/sched_top.toml --early build/sched_top/global_route.def -j 3``::

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   SIGNOFF PARTIAL sched_top (not signed off): 5 passed

The clamp check was run on the global-routed layout the way
``make check-clamps-placed`` runs it (netlist written from the DEF by
``tests/power/write_netlist.tcl``, then ``scripts/check_clamps.py``) and passed
with 344 clamps on 344 outputs of tiles 4 to 7. All 344 clamps kept their
master, place and orientation from the power grid stage.

Not run
-------

Detailed routing, fill, the final DEF, the GDS, the routed picture and the
whole sign-off run, because the global route has overflow. The clamp check
could not be run on a final layout for the same reason.
