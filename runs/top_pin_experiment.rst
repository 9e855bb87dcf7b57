Top with the tile's far and completion pins on its south edge
==============================================================

The global route of the run "Top global route" leaves the west inner channel
over capacity beside the north row, with about 670 vertical tracks used
against 538. Every tile input except the write ports entered on the tile's
inner-channel edge, among them the far buses (``far_*``, 44 pins) and the
completion tags (``cpl_*``, 36 pins). Their registers sit in the channel between
the halves, so the idea was that these 80 wires run down the 12 um channel to
pins spread along the tile's 83 um edge. With the pins on the tile's south edge
they would arrive through the channel between the rows (north row) or the south
strip (south row), and the vertical channel would be left to the peer and own
bus pins of the wakeup loop.

The counts below show that this was not the cause, and the trial layout,
built only to confirm that, kept the overflow and lost setup. The change is
not in the flow.

Counts
------

The global-routed database of the run "Top global route" was read with a short
Tcl script that draws 15 horizontal lines across the west inner channel beside
the north row, 5.7 um apart from y = 106.6 um to y = 186.4 um. A net is counted
at a line when its global route has a piece on M3, M5 or M7 inside the channel
that crosses the line. Each counted net was traced through buffers and
inverters to its logical driver and loads. Between 598 and 718 nets cross each
line, 684.6 on average, in line with the channel's usage in the congestion
report. The second column counts the same lines on the first global route of
the trial below, routed once more from its clock tree database with the
stage's settings, which gave the stage's overflow to the track.

===========================================================  ==============  ================
Nets crossing a line, by what they connect (mean of 15)      East edge       South edge
===========================================================  ==============  ================
top logic to top logic                                       286.0           275.5
scoreboard's ready flops, to or from logic                   160.2           204.0
far bus copy registers to top logic only                     46.2            26.4
other top nets (dispatch, reset, completion, clamps)         15.6            53.9
write ports (``wr_*``)                                       89.9            52.3
peer buses (``peer_*``, from the clamps)                     31.1            27.6
far buses (``far_*``)                                        28.4            29.3
completion tags (``cpl_*``)                                  25.1            10.5
scan and policy                                              2.1             1.0
all nets                                                     684.6           680.5
===========================================================  ==============  ================

Far buses and completion tags are 53.5 of the 684.6 nets, and only 4.8 of
those reach tile pins alone. The other 48.7 are buffer trees of the copy and
completion registers whose loads include the top's own logic as well, so they
cross the channel whatever side the tile pins are on. Even with all 53.5 gone the channel
would carry about 631 nets against 538 tracks. About three quarters of the
crossing nets have no tile pin at all.

Change
------

In a copy of commit "Drop the tile's port-buffer row, which sign-off's
electrical check now passes on the changed layout", with its own build folder,
the tile's pin constraints in ``flow/sched_tile/floorplan.tcl`` were changed to
put ``far_*`` and ``cpl_*`` on the south edge with ``issue_*``, and to leave
``bus_*`` and ``peer_*`` alone on the east edge. The pin placer put the far
pins between 47.3 and 74.4 um and the completion pins between 54.0 and 67.0 um
from the abstract's west corner, that is on the inner-channel half of the
south edge, and the issue pins between 8.1 and 63.0 um. The copy was built with
``make sched_tile-abstract PNR_THREADS=8``, then ``make sched_top-clock
PNR_THREADS=8`` and ``make sched_top-global_route PNR_THREADS=6``. The top was
synthesized again against the new tile view (16,902 cells against 17,073).

The tile closed routing with no violations but ends 0.8 ps short of setup::

   flow: router violations 0
   flow: final slow setup wns -0.8 ps tns -0.8 ps, hold wns 22.9 ps tns 0.0 ps
   flow: final fast setup wns 111.2 ps tns 0.0 ps, hold wns 6.9 ps tns 0.0 ps

The setup arcs of the moved pins grew. In the slow view the first entry of
the arc of ``far_tag[0]`` went from 441.0 ps to 522.8 ps and that of
``cpl_tag[26]`` from 492.1 ps to 514.2 ps. The older figures come from the tile
views that the main build held at the time, which were made with an earlier
version of the flow's shared stage setup, so they compare only roughly.

Results
-------

The clock stage and the global route stage printed their slacks, and the
top's report paths (``flow/sched_top/report.tcl``) timed the wakeup loop and
the port groups on the clock tree database with estimated wires::

   flow: clock tree slow setup wns -503.2 ps tns -44771.8 ps, hold wns -101.5 ps tns -25527.0 ps
   flow: repaired slow setup wns -255.7 ps tns -23420.0 ps, hold wns 27.3 ps tns 0.0 ps
   flow: repaired fast setup wns 194.3 ps tns 0.0 ps, hold wns 8.2 ps tns 0.0 ps
   flow: wakeup loop east setup slack 134.8 ps
   flow: wakeup loop west setup slack 51.5 ps
   flow: write ports setup slack -186.6 ps
   flow: far buses setup slack -255.7 ps
   flow: issue words setup slack -29.2 ps
   flow: global route slow setup wns -664.7 ps tns -237577.9 ps, hold wns -14.5 ps tns -699.6 ps
   flow: global route fast setup wns 42.9 ps tns 0.0 ps, hold wns -35.8 ps tns -6743.5 ps

The worst path runs from ``u_broadcast.completion_tag[26]`` in the middle
channel to ``u_tile_6/cpl_tag[26]``. Tile 6 lies in the south row of column 0,
farthest from the middle channel, and its completion pins now face the south
strip. The last repeater (42.3 fF of load) and its wire to the pin take
344 ps, with a slew of 382 ps at the pin, and the tile's setup arc takes
another 559 ps.

The congestion reports were summed by area as in the run "Top global route".
The first column comes from that run and the second from the stage's first
route in the copy, both before the stage's repair, except in the rows that
name the repair. Timing after the tree in the first column comes from the run
"Top placed with the completion register in the middle channel". The overflow
is in tracks over all layers of a direction.

==================================================  ===============  ===============
Figure                                              East edge        South edge
==================================================  ===============  ===============
setup after tree and repair (slow)                  -0.7 ps          -255.7 ps
TNS after tree and repair (slow)                    -0.7 ps          -23,420.0 ps
hold after tree and repair (fast)                   +5.0 ps          +8.2 ps
wakeup loop east                                    +154.8 ps        +134.8 ps
wakeup loop west                                    +22.1 ps         +51.5 ps
write ports                                         +0.2 ps          -186.6 ps
far buses and completions                           +2.9 ps          -255.7 ps
issue words                                         -0.7 ps          -29.2 ps
setup at global route (slow)                        -244.4 ps        -664.7 ps
hold at global route (fast)                         -16.7 ps         -35.8 ps
die over capacity                                   9%               12%
overflow, all gcell edges                           37,199           73,383
worst gcell, share of what detailed routing fills   617%             580%
west inner channel beside the north row, vertical   17,892           18,419
north strip, horizontal                             2,105            20,336 or more
inside tiles 5 and 7, horizontal                    11,118           11,443 or more
setup after the stage's repair (slow)               -405.3 ps        -840.0 ps
setup after the stage's repair (fast)               +220.3 ps        -128.4 ps
hold after the stage's repair (fast)                +5.2 ps          +9.3 ps
die over capacity after the stage's repair          9%               12%
worst gcell after the stage's repair                366%             449%
==================================================  ===============  ===============

The congestion report lists at most 10,000 gcells of each direction. The
copy's route has more horizontal ones than that, so its horizontal sums are
lower bounds and its total is the route's own count. Its vertical list is
whole.

The west inner channel kept its overflow, and the worst gcell of the first
route stayed at its west side beside tile 5 (near x = 98.0 um). The north
strip's overflow grew at least tenfold. That part of the change was not traced,
and it may come from the new netlist and placement rather than from the pins,
since the placement's setup repair already ended at -57.3 ps against -19.0 ps
in the flow's run.

The stage's repair made setup worse again, and this time at the fast corner
too. Its design repair was taken back for want of room in the rows, as in the
run "Top global route"::

   flow: repaired slow setup wns -840.0 ps tns -297752.3 ps, hold wns 26.1 ps tns 0.0 ps
   flow: repaired fast setup wns -128.4 ps tns -1917.7 ps, hold wns 9.3 ps tns 0.0 ps

After the repair the worst gcell lies near (82.1, 127.7) um, on the east edge
of tile 7 where its peer and bus pins face the channel.

Not run
-------

Detailed routing, because the global route still has overflow. Sign-off, the
tile's placement check (whose targets file still gives the east edge for
``far_*`` and ``cpl_*``) and the tile's sign-off on the changed pins were not
run. The counting script and the copy's build are not kept in the repository.

Next steps
----------

Leave the tile's pins as they are. The nets that load the west inner channel
are the top's own logic, the scoreboard's set and clear terms and their
repeaters above all, and the copy and completion registers' trees cross it only
because they also feed that logic. The next step is to count, on the same
database, which scoreboard inputs and outputs cross the channel and where their
cells sit. Then choose between inner channels of 18 um (try e14 of "Top global
route", which needs the specification's channel limit changed) and a change in
the scoreboard that keeps its set and clear logic out of the channel.
