Top strip grid
==============

Run O6 of the record "Top closure" (a 6 um channel between the halves and a
5.67 um south strip, 79,665 um2) had a global route close to run K's but
ended detailed routing with 1,592 violations, most of them in bands of the
north strip. This record gives the cause of those markers, read from O6's
layout rebuilt here, and two outlines within the die-area goal that take it
away. Every run is on the frozen RTL of commit 8a79814, the release build's
synthesis and the tile of the release run, on 4 threads. Run O8 was then built
again from the RTL at commit 9f38320, tile and top, in 7 minutes, and gave the
same figures at every stage.

Cause
-----

O6 was built again from its two settings and gave the same figures: global
route 5,511 tracks over on 312 edges, -0.7 ps after repair, and 1,592
violations after detailed routing. ``make sched_top-route-markers`` wrote the
power vias, cells and outlines of its routed layout (``scripts/route_markers.tcl``)
and set the router's 1,589 markers against them (``scripts/route_markers.py``)::

   route_markers: 1589 markers, north strip from y = 185.8 um
   route_markers: by part north strip 1409, channels 162, over a tile 18
   route_markers: 5069 power via stacks in 99 columns over the strip
   route_markers: 1206 of 1409 strip markers (86%) lie within 0.42 um of a
      stack column, which covers 23% of the width

The top's grid joins each M2 rail to the M7 strap of its net that crosses it,
every 7.5 um for ``VDD`` and for ``VSS``. Each crossing is a stack of via
arrays as wide as the strap: a pad of 0.28 x 0.028 um on the rail, 0.248 um on
M3, 0.278 x 0.046 um on M4, and 0.288 x 0.032 um under M7. The strip has 5,069
such stacks in 99 columns, one at every second rail of a column. Each takes
about eight M3 tracks and two M4 tracks at its rail, so the cells under a
column have few ways up from their pins and the wires that cross it few ways
across. The markers lie along those columns: end-of-line keep-out and
spacing on M2 (579) and M4 (298) and shorts on M2 (188), M4 (62) and M6 (52).

============================================  ===========  ==========
North strip, run O6                           x 30-350 um  bands
============================================  ===========  ==========
cell density                                  0.48         0.41-0.54
pins per um2 of strip                         14.2         15.6-16.6
markers per 10 um of width                    44           119-440
============================================  ===========  ==========

The bands (x = 110-130 and 240-270 um) are where the strip's pins are
densest, 10 to 17% above its average, with the wide AO32 and AO332 gates
lined up under stack columns. Their cell density is that of the rest of the
strip. Pin density alone does not explain them, since the column at x =
270-280 um has the most pins and no marker, and the grid alone does not
either, since every column has the same stacks. Where the two meet, the
router runs out of ways past the stacks.

Of the strip's 33,639 cells, 13,778 are buffers, 5,508 of them ``BUFx2``
and 2,406 ``BUFx12f``. Their nets were not traced to their drivers here,
so the share that serves the dispatch broadcast is not known, and no
repeater plan was tried: the fix below left nothing for one to mend.

Fix
---

``add_pdn_connect -max_columns 1`` builds each stack with one cut a layer.
The pads shrink to 0.028 um on M2, 0.040 on M3 and 0.046 on M4 and M5. The
cut between M6 and M7 stays the kit's wide power via, 0.288 um. One cut a
layer adds about 66 ohm to a stack (the sign-off rules give 17.2 ohm to V2
and V3, 11.8 to V4 and V5 and 8.2 to V6), and a stack carries about 8 uA on
average (the top's own cells draw 27 mW on the workload from about 4,900
stacks of each net), so it adds about 0.5 mV, under 0.1% of the supply.

Attempts
--------

====  =============================================  ===========  ===================  ==========  ========
Run   Floorplan and grid                             Die          GR overflow          Repaired    Routed
====  =============================================  ===========  ===================  ==========  ========
K     12 um channels, strips 29.7 and 8.1 um         81,872 um2   5,062, 520 edges     +5.7 ps     0
O6    6 um channel between the halves, south strip   79,665 um2   5,511, 312 edges     -0.7 ps     1,592
      5.67 um
O7    O6 with stacks of one cut                      79,665 um2   6,594, 759 edges     +18.3 ps    47
O8    channel between the rows 9.18 um, south        79,853 um2   5,479, 522 edges     +23.5 ps    0
      strip 5.67 um, stacks of one cut
====  =============================================  ===========  ===================  ==========  ========

O7 kept O6's outline and changed the grid alone. Its global route was worse
than O6's by the placer's own spread, but the router's markers fell from
1,592 to 47 in 20 iterations, and the 154 left at the tenth iteration sat
in two columns only, x = 116.1 to 117.8 um and 256.4 to 257.4 um, each a
``VSS`` stack column over one of the two bands. It was routed as a test of the
cause, with more global-route overflow than run K.

O8 takes the height from the channel between the rows instead of the width
from the channel between the halves. That channel holds the lanes of the
south row's tiles, the reset synchronizer and the wires that cross it, but
no pin of the die's edges except clock, reset and scan, and the lanes'
regions keep 7.2 um of its 9.18 um. The die is 373.9 x 213.6 um (79,853 um2,
1.75:1, against 1.71:1 for run K and 1.70:1 for O6). Its global route left
5,479 tracks over on 522 edges, against run K's 5,062 on 520: as many edges
short, but 8% more tracks over, a little above the bound of run K that the
attempts were held to. It was routed in detail since the edges short were
as few as run K's and setup was +23.5 ps after repair, and detailed routing
ended with no violation after 14 iterations. The ECO stage added 47
cells with the 26 scan-output repeaters and left no violation, and the final
layout has setup +17.8 ps at SS and hold +20.4 ps at FF.

Pictures
--------

The pictures of O8's routed top and of its parts were drawn from the final DEF
built at commit 9f38320. They now show the layout of release 1.2, which keeps
this outline and grid, and stand in the record "Top power and area".

The bump array
--------------

A 50 um array whose 16 um pads lie wholly on the die fits four rows of power
sites on a die of 213.6 um, one fewer than on 219.0 um. ``make sched_top-bumps``
chose the phase 28.0, 24.0 um, with two ``VDD_V`` bumps over each west tile,
20 ``VDD`` bumps (32 before) and 28 ``VSS`` bumps, and every point of a rail
within 79.3 um of a bump of its net (49.7 um before).

Sign-off of O8 before the release
---------------------------------

On O8's layout as built again at commit 9f38320, a partial sign-off run
(``signoff run signoff/sched_top.toml --only placement,macros,grid,routing,
antenna,power,ir,drc,lvs,parasitics,slack,electrical,clocks,goals -j 6``)
passed its 12 checks, with antenna not applicable. Goals passed the die area,
79,853 um2, and found no bench figure, since the bench was not in the run.
Setup was +14.4 ps at SS and hold +19.8 ps at FF in every mode, the cells
6,272.8 um2, and the DRC deck judged no marker in its 168 windows, so the
single cuts under the M7 straps broke no rule of the kit.

That run found no sign-off run of the tile in its build and took the tiles'
power as zero: 27.1 mW on ``VDD``, the top's own, with a drop of 1.42%. A
second partial run (power and ir) of a configuration copy, not committed, that
gave each tile 7.86 mW, the tile's power in release 1.0, had 90.0 mW in all
and these drops against 2.0%:

=========  ===========  ===========
net        power        static drop
=========  ===========  ===========
``VDD``    58.5 mW      1.42%
``VDD_V``  31.4 mW      0.58%
``VSS``    90.0 mW      1.08%
=========  ===========  ===========

The drop on ``VDD`` rose from release 1.0's 0.95%. Its worst point lies in
the north strip over the west half, at x = 111 um and y = 207 um, and the
drop there is the same with and without the tiles' power. The top row of
pads now stands at y = 174 um, so no ``VDD`` bump lies over the north strip,
and over the west half the nearest are at x = 78 and 178 um; release 1.0's
array had a row at y = 210 um. The drop is within the top's share, and with
the tile's 0.30% it gives about 2.15% at 1.25 times the power against 3%.
