Top floorplan for routing
=========================

The run "Top global route" left 9% of the die over capacity, mostly in the west
inner channel beside the north row. This record covers the runs that found the
floorplan now in the flow: a north strip of 29.7 um that holds all of the top's
logic, and the scoreboard set from a register of the confirmations.

Every run went from the floorplan to the clock tree with copies of the top's
scripts in a folder of its own under ``build/sched_top/work``, on 5 threads, and
was then routed globally there with the flow's shares held back (a quarter of M2
and M3, a tenth of M4 to M7) and no repair, so the figures compare the
floorplans and not the repairs. Setup is the flow's slow corner after the tree
and its repair. The columns of the global route give the share of the die that
asks for more than detailed routing can fill, the tracks of overflow over the
held-back share, and the gcell edges that are short of their free tracks, as the
router reports them. For run u4 these were 7%, 9,392 tracks and no edge, with
the worst gcell at 131% of what detailed routing can fill.

Causes
------

Three things were found, each from the congestion report and the nets across
the crowded gcells.

* The scoreboard's set logic followed the tiles' live cancels, which arrive
  late, into the west inner channel. A confirmation now passes a register before
  it sets its bit (commit "Set the scoreboard's bits from a register of the
  confirmations, with a bypass for reads"), and the set logic has only registers
  for inputs.
* The top's logic that the floorplan left free spread into the inner channels
  beside the north row, about 1,500 cells in each, and its wires to the north
  strip crossed the channels' mouths. In run v2, 782 of the 938 nets across the
  mouth of the east inner channel joined top cells to top cells. The floorplan
  now holds every cell of the top's own logic in the north strip, but the
  clamps, the clock mux, and the 584 inverters behind the issue registers, which
  follow those registers to the south strip.
* The north strip itself carries the scoreboard, the crossbar and the dispatch
  slots along the die. At 24.3 um its horizontal demand is a third over what the
  router can fill. It is now 29.7 um.

Runs
----

==== ======= ====== =============================================== ======= ========= ====== =========
Run  Aspect  Strip  Change                                          Over    Overflow  Short  Setup
==== ======= ====== =============================================== ======= ========= ====== =========
x0   1.76    24.3   scoreboard set from a register                  14%     75,582    26,906 -50.6 ps
x1   1.76    24.3   x0, set logic held in the north strip           14%     90,473    34,817 -230.6 ps
x2   1.71    29.7   x1                                              8%      33,834    7,299  -309.0 ps
x3   1.69    32.4   x1                                              8%      24,378    5,802  -63.1 ps
x4   1.69    32.4   x1, placement density 0.35 for 0.55             9%      48,095    14,050 -97.9 ps
x5   1.76    24.3   x4                                              11%     70,565    19,481 -73.2 ps
x6   1.71    29.7   x4                                              9%      42,929    11,882 -115.2 ps
y1   1.76    24.3   scoreboard block at the west end, crossbar      12%     82,850    27,477 -647.2 ps
                    bands over each column
y2   1.71    29.7   y1                                              10%     61,967    22,476 -710.0 ps
z1   1.69    32.4   crossbar bands over each column                 12%     72,633    22,283 -301.2 ps
z2   1.69    32.4   z1 with a scoreboard block over the middle      16%     116,281   39,330 -556.0 ps
z3   1.71    29.7   z2                                              22%     182,467   73,631 -362.2 ps
w1   1.69    32.4   scoreboard block over the middle                13%     66,078    19,945 -252.2 ps
w2   1.71    29.7   w1                                              22%     131,043   54,781 -348.7 ps
w3   1.76    24.3   w1                                              30%     202,306   95,987 -434.7 ps
v3   1.67    35.1   logic free, set logic free                      9%      34,361    10,441 -26.3 ps
v1   1.65    37.8   v3                                              10%     31,418    10,288 -197.3 ps
v2   1.63    40.5   v3                                              6%      11,399    3,931  -83.4 ps
u1   1.76    24.3   all logic in the north strip                    7%      33,458    6,848  -5.7 ps
u4   1.71    29.7   u1                                              7%      9,392     0      -63.8 ps
u2   1.69    32.4   u1                                              7%      11,450    414    -36.3 ps
u6   1.67    35.1   u1                                              none    2,007     0      -97.8 ps
u3   1.63    40.5   u1                                              7%      11,917    3,318  -209.2 ps
==== ======= ====== =============================================== ======= ========= ====== =========

Runs x0 to x6 and v1 to v3 used the top's first clock tree, the others the tree
that reaches each half's tiles through one buffer. A run of the u kind with the
first version of the rule, in which the inverters behind the issue registers
were held in the north strip as well, put 476 repeaters of the issue outputs into
the east inner channel and left 58,038 tracks at 40.5 um; the rule was mended
before the u runs above. A run of u2 with routability-driven global placement was
stopped in placement, unfinished, to free its cores.

Blocks of their own for the scoreboard or for each column's crossbar made every
figure worse. The scoreboard's reads take all 256 bits, so a compact block drew
the read logic around it, and bands over the columns pulled each tile's slot
selection away from the shared match records that it waits for.

Choice
------

Run u4, with the north strip of 29.7 um, is the one in the flow: no gcell edge
short of its free tracks, and the core of 371.7 x 216.8 um (1.71:1) is the
nearest to the specification's 1.8:1 of those that route. The flow's own run on
the same scripts and thread count repeated its clock stage to the picosecond::

   flow: functional slow setup wns -63.8 ps tns -3976.0 ps, hold wns 13.4 ps tns 0.0 ps

Open
----

The outline is 1.71:1 rather than about 1.8:1, 5.4 um taller than before. A strip
of 35.1 um (run u6) routed with less overflow still, at 1.67:1. None of these
runs was routed in detail; the flow's run from u4's floorplan is recorded in the
run table.
