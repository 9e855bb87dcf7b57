Dispatch stage
==============

The first full pass of the top (records "Top routed" and "Top sign-off") missed
setup by 249.8 ps at SS in the dispatch stage, on 787 of 5,670 endpoints. This
record gives the cause, the change of architecture that followed, and the
global routes that judged each step of it, all on 4 threads at the slow corner.

Cause
-----

A run of the timer on the routed top of commit 042dca5, with sign-off's
parasitics, sorted the paths into the tiles' write ports by where they start::

   completion register    -250.9 ps   to u_tile_7/wr_ready[3]
   dispatch register      -217.4 ps   to u_tile_7/wr_ready[3]
   held confirmations     -205.7 ps   to u_tile_6/wr_ready[0]
   scoreboard bits        -166.7 ps   to u_tile_5/wr_mask[2]
   live buses             -142.1 ps   to u_tile_7/wr_ready[1]
   live cancels           -124.4 ps   to u_tile_7/wr_ready[3]
   credits                 -94.4 ps   to u_tile_7/wr_payload[27]
   dispatch valid bits     -88.8 ps   to u_tile_7/wr_payload[27]

Every tile's write ports missed, by 107 to 251 ps. Even the valid bits, whose
only logic is the steering, missed by 89 ps: four weak repeaters took 390 ps
from the crossbar in the middle of the north strip to tile 7 at the west end,
and the tile's view leaves the write ports 0.90 ns after the top's launch. One
cycle could not carry both the matches and that wire, so the fix had to take
the wire into a cycle of its own.

Change
------

A write lane (C2) in the top now registers each write port's operation above
its tile. The dispatch stage (C1) reads the scoreboard with its bypass and
steers, and ends at the lanes after a whole cycle. In C2 the lanes match their
half's live buses beside the tile, and take the confirmation and completion
matches of their slot from the middle of the strip. Dispatch to issue becomes
six cycles (limit seven); the wakeup loops and the cancel bound are unchanged.
The specification, the reference model and the directed runs changed first, the
change was reviewed (table "Review of the write lane" of the design review),
and all ten bench runs pass.

Global routes
-------------

The steps below were judged at global route. Overflow counts the tracks over
the routable share, and the edges that are short of their free tracks.

====  ==========================================================  =================  ==========  ==========
Run   Change                                                      Overflow           GR WNS      Repaired
====  ==========================================================  =================  ==========  ==========
old   first full pass, no lanes                                   7,381, none short  -385.8 ps   -386.1 ps
A     lanes in a band at the foot of the strip, each lane         95,265, 32,169     -617.6 ps   stopped
      matching every confirmation and completion
B     lanes' tags copied to the middle and matched there,         25,745, 3,292      -381.2 ps   stopped
      scoreboard selects decoded in C0, far copies per half
C     B with the dispatch pins at the middle of the north edge    62,291, 15,461     -572.6 ps   stopped
D     the beat's twelve tags matched at the middle, south row's   5,855, 732         -240.7 ps   -452.4 ps
      lanes in the channel between the rows with their logic,
      regions dropped before legalization
E     D without the design repair of the global route stage       5,855, 732         -240.7 ps   -12.9 ps
F     E with a completion copy in each inner channel, the         7,125, 664         -259.1 ps   +23.9 ps
      credits' reset taken off their subtraction, the lanes'
      matches in the middle channel
G     F with the lanes' matches back in the north strip           8,770, 697         -297.5 ps   +47.4 ps
H     G at a placement density of 0.40                            7,044, 658         -241.2 ps   +8.2 ps
====  ==========================================================  =================  ==========  ==========

Run A took every confirmation and completion tag to the comparators of all four
columns, which spread the strip's logic over its whole length. Run B kept a copy
of the lanes' 32 source tags beside the confirmations and sent each lane one bit
a source, but the global placer still left the scoreboard at the west end and
the dispatch register at the east end. Gathering the dispatch pins at the
middle (run C) made that worse, and was undone. Run D matches the beat's twelve
source tags at the middle in C2 instead (96 flops and 144 comparators, against
256 and 384), puts the lanes of the tiles whose write pins face the channel
between the rows into that channel, and holds with each lane the logic that
only its flops drive.

Legalization keeps every cell that belongs to no region outside all regions.
With the lanes and the far copies holding the channels, the repairs' buffers had
nowhere to go, and legalization stopped 4,768 and then 6,205 sites short. The
top's own detailed placement step now drops the regions once global placement
has followed them.

In run D the design repair of the global route stage inserted 17,411 buffers,
13,907 nets of them over the tiles for the router's own rule on edges that
neighbours throw, which no limit asks for, and setup went from -240.7 to
-452.4 ps. In the first full pass the same repair had been taken back for want
of rows. The top's global route stage now repairs timing alone (run E), and
leaves slew and load to the ECO stage, which repairs only the nets over a
limit.

Routing
-------

Run E was routed to the end. Detailed routing left 41 violations, which the ECO
stage's reroute of its 31 changed nets cleared. Its final timing on extracted
wires missed by 61.4 ps at SS (TNS -356.8 ps), with hold at +16.6 ps at FF. The
two worst paths were the reset synchronizer's fan-out through the credits'
occupancy sum and subtraction into ``owed``, and the completion register in the
middle channel to the completion pins of tile 0 at the east end (-49.4 ps)::

   u_reset_sync.second (CLK 592.7 ps)            652.1
   rebuffer21032/Y (BUFx12f), six in a row      887.7   reset fan-out
   _40632_/Y (XOR2x2, 24.2 fF)                  1171.0   occupancy sum
   rebuffer14115/Y (BUFx12f)                   1458.0
   _40864_/SN (FAx1)                            1664.1   ENTRIES - occupancy
   u_credits.owed[17]/D                        1745.2   required 1683.8, slack -61.4

A port that can accept is out of reset, so run F loads ``owed`` from the
occupancy sum and lets the reset reach it only through ``can``. Each half's
tiles take a copy of the completion register held in the half's inner channel.
Run F also moved the lanes' matches and their 1,200 cells into the channel
between the halves, and its detailed route stopped with 3,087 violations, 2,612
of them in that channel where it meets the channel between the rows and the
north strip. Run G keeps the matches in the north strip.

Run G's detailed route stopped after its rounds with 2,007 violations, most of
them end-of-line rules and shorts on M2 and M4 in the north strip over columns
1 and 2 (x = 100 to 150 um and 225 to 275 um), and the ECO stage's reroute
brought them only to 1,667. Run H spreads the strip's cells at a density of
0.40: its global route has a little less overflow, and its detailed route
stopped with 729 violations.

Run H was taken to GDS. Its ECO stage found 5 nets over a slew or load limit and
11 bare ports, added 23 cells, and its reroute took the router's violations
from 729 to 143 by its own count (222 markers in the check that follows).
Its final timing on extracted wires, in the flow::

   final slow setup wns 15.9 ps tns 0.0 ps, hold wns 33.9 ps tns 0.0 ps
   final fast setup wns 279.7 ps tns 0.0 ps, hold wns 15.1 ps tns 0.0 ps

The whole sign-off run 2 of that layout (record "Top sign-off") met setup and
hold in every mode at every corner. The router's remaining violations lie in
the north strip between x = 120 and 135 um, under the dispatch pins, which the
pin placer had packed into the edge there (203 of the 486 pins in 20 um). Two
tries to clear them did not:

- Destroying the wires of the 259 nets named in the violations and routing them
  again on the ECO database ended with 978 violations.
- Spreading the dispatch pins evenly along the north edge, slot by slot (run I),
  drew the dispatch stage along the whole strip: its global route overflowed by
  24,768 tracks on 1,270 short edges, and setup stayed at -410.4 ps after repair.
  It was stopped at global route.

What is left for the top's routing is the pin cluster itself: spreading the
dispatch pins over the middle third of the edge, between the placer's cluster
and an even spread, or a soft blockage over the strip under the pins.

The electrical misses of run 2 (the scan outputs of tiles 4-7 over the slew
limit at their pins) were tried once more on run H's routed database, outside
the flow: the ECO stage put each output's buffer at its pin, estimated every
wire again and repaired the 8 nets then over a limit (32 buffers). The reroute
left 235 violations, and on extracted wires, with the scan controls free, 13
pins were still over the limit (worst 1.357 ns at ``_28122_/A1``), so the
change did not land.
