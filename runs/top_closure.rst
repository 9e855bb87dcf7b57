Top closure
===========

The top's whole sign-off run 2 (record "Top sign-off", layout of run H in the
record "Dispatch stage") met setup and hold in every mode but failed routing,
DRC and LVS under the dispatch pins, IR on VDD at the north edge over the west
half, and the slew limit at the scan outputs of tiles 4-7. This record gives
the cause and fix of each, the layouts that judged them, and a fourth attempt
at the die-area goal. Every run here is on the frozen RTL of commit 8a79814
and the tile of sign-off runs 4 and 5 (the same layout), on 4 threads up to
global route.

Dispatch pins
-------------

At the floorplan the pin placer makes a trial placement of its own and packs
the dispatch pins at its least distance of two tracks: 203 of the 486 pins lay
between x = 120 and 135 um, and the router's 729 violations (222 after the ECO)
sat in the strip under them. Spreading the pins evenly along the edge, slot by
slot (run I), drew the dispatch stage along the whole strip and failed at
global route. The top's first placement now lets the ports float, then places
the dispatch pins again over the cells they feed, with every other pin fixed
and a least distance given in tracks (``flow/sched_top/place_first.tcl``).

====  ==============  =====================================  ===================  ===========  ==========
Run   Pin distance    Dispatch pins, middle half             GR overflow          Repaired     Routed
====  ==============  =====================================  ===================  ===========  ==========
H     2 tracks        most in x = 110 to 150 um              7,044, 658 edges     +8.2 ps      729
J     5 tracks        0.7 to 373.0 um, 86.4 to 170.7 um      6,303, 599 edges     -206.8 ps    stopped
K     8 tracks        0.7 to 316.4 um, 79.5 to 172.8 um      5,062, 520 edges     +5.7 ps      0
====  ==============  =====================================  ===================  ===========  ==========

Run J was stopped at global route. Run K's detailed route ended with no
violation. Its route stage was run on 8 threads and once more on 4 from the
same global route, and the two routed DEFs are the same byte for byte.

Scan outputs
------------

The ECO stage buffered each bare port beside its driver. The scan outputs of
tiles 4-7 leave their clamps at the west (x = 57 and 125 um) and end at the
east edge, so one buffer drove up to 410 um of wire, 0.744 ns of slew at
``scan_out[15]``. The ECO now puts an output's buffer at its pin and a chain
of repeaters from the driver to it, each moved off the tiles to the nearest
rows. On run K's routed layout:

=========================================  =========  ===========  ==============  =====================
Repeaters                                  Cells      Router       Final setup SS  Worst path
=========================================  =========  ===========  ==============  =====================
``BUFx4`` every 60 um                      40         0            -35.7 ps        ``scan_out[15]``, func
``BUFx12f`` beside the clamp, then at      26         0            +29.2 ps
most 120 um apart
=========================================  =========  ===========  ==============  =====================

The small repeaters took 620 ps from clamp to pin and missed the functional
budget of the scan outputs (118 ps before the edge). The ECO stage with the
strong repeaters ran on 8 threads and once more on 4, the flow's own setting,
from the same routed layout, and gave the same DEF, as the route stage did. Hold stayed at +15.4 ps
at FF. A sign-off run of routing, electrical, slack and LVS on that layout
passed all four, each failing only on its row in ``signoff/pending``, which
has since been removed: setup +20.4 ps at SS and hold +14.9 ps at FF. The
equivalence proof of its final netlist with the tiles boxed passed.

Bumps
-----

The bump array's phase had been chosen to give each west tile the most
``VDD_V`` bumps, four. Every power site in the west half then lay over a west
tile, so the west half had no ``VDD`` bump, and the north strip's ``VDD`` was
fed from the east half: 3.75% at ``rebuffer1085`` (72.8, 215.7 um) in run 2.
``flow/sched_top/bumps.tcl`` now takes, among the phases that give each west
tile at least two ``VDD_V`` bumps, the one that keeps every point of each
rail's area nearest to a bump of its net. Every point now lies within 49.7 um
of its rail's bump, against 214 um for ``VDD`` before. A sign-off run of the
IR check alone on run H's layout gave 0.90% on ``VDD`` and 0.92% on ``VSS``,
but without the tiles' power, because the tile's sign-off folder was being
rebuilt at the time; it does not count.

Die area
--------

Run O2 of the record "Top outline" (10 um channels between the columns and a
5.67 um south strip, 79,663 um2) had the least congested global route of the
three outlines and failed only in detailed routing, in the north strip. With
the dispatch pins spread, the same floorplan was routed again as run O4: its
global route overflowed by 9,959 tracks on 1,142 edges, setup was -28.4 ps
after repair, and detailed routing ended with 3,368 violations, 2,802 of the 3,365 markers
in the west half's inner channel (x = 80 to 100 um), where it meets the channel
between the rows and the north strip, on M3, M5 and M7. The 10 um channel, not
the strip, limits that outline now. The run was stopped before its ECO.

A fifth attempt, run O5, took run O1's floorplan (a 27.0 um north strip and a
5.67 um south strip, 373.9 x 213.8 um, 79,954 um2) with the dispatch pins
spread. Its global route overflowed by 15,816 tracks on 706 edges and setup
was -309.5 ps after repair, so it was stopped there: 2.7 um less of the north
strip leaves the dispatch stage's east-west wires short of tracks whatever the
pins do.

A sixth attempt, run O6, kept the inner channels of each half at 12 um and
the north strip at 29.7 um, and took the width from the channel between the
halves, which holds no tile pin and only the completion register: 6 um there
and a 5.67 um south strip give a die of 367.9 x 216.5 um (79,665 um2). It was
built on the release build's synthesis at commit e321076 with only those two
sizes changed. Global route overflowed by 5,511 tracks on 312 edges, close to
run K, and setup was -0.7 ps after repair, but detailed routing ended with
1,592 violations. Of the 1,580 markers with a place, 1,515 lie in the north
strip (y = 185.8 to 215.5 um), over the west half at x = 100 to 140 um, over the middle
at x = 180 to 200 um and over the east half at x = 240 to 270 um, mostly
end-of-line and short markers on M2 and M4. The strip, now 6 um shorter,
carries the same dispatch wires, so it is again the strip's east-west
tracks that fail. The run was stopped before its ECO.

=====  ===========================================  ===========  ===================  ==========  ========
Run    Floorplan                                    Die          GR overflow          Repaired    Routed
=====  ===========================================  ===========  ===================  ==========  ========
K      12 um channels, strips 29.7 and 8.1 um       81,872 um2   5,062, 520 edges     +5.7 ps     0
O4     10 um channels between the columns, south    79,663 um2   9,959, 1,142 edges   -28.4 ps    3,368
       strip 5.67 um
O5     north strip 27.0 um, south strip 5.67 um     79,954 um2   15,816, 706 edges    -309.5 ps   stopped
O6     6 um channel between the halves, south       79,665 um2   5,511, 312 edges     -0.7 ps     1,592
       strip 5.67 um
=====  ===========================================  ===========  ===================  ==========  ========

The goal stays in ``signoff/pending`` with the kept floorplan's 81,872 um2.
Six floorplans within the goal have now failed, the last three with the cause
of the first three's detailed-routing failure removed. Every one that kept
12 um channels inside the halves failed in the north strip, whose length
follows the die's width.

Sign-off
--------

Run K was signed off whole as run 3 of the record "Top sign-off": SIGNOFF OPEN
with 28 checks passed and only the die-area goal open, on the tile's whole
run 5 (SIGNOFF PASS). The project's own checks passed on the same layouts.

=========================================  ====================  ====================  ==========
Figure                                     Run 2 (layout H)      Run 3 (layout K)      Limit
=========================================  ====================  ====================  ==========
router violations, DRC markers judged      222, 4                0, 0                  0
LVS shorts                                 102                   0                     0
pins over the slew limit                   9                     0                     0
setup at SS / hold at FF                   +13.3 / +14.6 ps      +20.4 / +14.9 ps      0
IR drop of the top, VDD / VDD_V            3.75% / 0.66%         0.95% / 0.99%         2.0%
IR report at 1.25 times, VDD / VDD_V       5.06% / 1.20%         1.56% / 1.62%         3%
skew between tiles of one half, SS         69.2 / 70.6 ps        70.2 / 71.6 ps        79 ps
die area                                   81,872 um2            81,872 um2            80,000 um2
=========================================  ====================  ====================  ==========

The skew row of run 2 was judged against the first plan's 50 ps; the
specification now derives 79 ps for it (section Timing budgets).
