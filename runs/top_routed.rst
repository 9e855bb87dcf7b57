Top routed
==========

The top was taken from the floorplan of the record "Top floorplan for routing"
to GDS by the flow, ``make sched_top-gds`` on 4 threads, at commit e072cc0. The
GDS holds the tiles' own layout, merged from the tile's GDS. This record gives
the first routing, which did not close, the change that let the second one
close, and what the routed top still misses.

First routing
-------------

With the placement density of 0.55 and 5 threads (the draw of run u4), the
global route stage left 9,392 tracks of overflow with no gcell edge short of its
free tracks. Its repair on the routes' wires was taken back (its cells found no
rows, and its setup repair ended worse than it began), and hold repair added 567
buffers on the shift paths, which left the route 17,800 tracks over. Detailed
routing stopped after six rounds, in 16 minutes::

   flow: router violations 4276

Of the 4,276 violations 3,433 lay in the north strip and 817 in the band of
rows just under it, and 3,156 between x = 120 um and x = 200 um. Most were
end-of-line and spacing rules on M2 and M4 (2,139 end-of-line keep-outs, 922
end-of-line spacings, 776 shorts). The density picture showed why: the placer
had packed the strip's middle and left its ends, over tiles 7 and 1, empty.

A repair of setup on the extracted wires of that route, by the router's own
routed repair in the ECO stage, kept one round of three, took 25 minutes and
gained nothing (-538.8 ps before and after), while the reroutes brought the
violations to 3,676. That stage was dropped again.

Second routing
--------------

At a placement density of 0.45, with everything else the same, the same
floorplan placed the strip's logic wider. Run b1 under ``build/sched_top/work``
routed with no violation, and the flow repeated it to the picosecond at every
stage:

=================  =========  ============  =================  ===========================  ==========
Stage              WNS (SS)   TNS (SS)      Hold (FF)          Overflow                     Violations
=================  =========  ============  =================  ===========================  ==========
clock, repaired    -77.6 ps   -3,593 ps     +3.3 ps
global route       -385.8 ps  -134,670 ps   -45.6 ps           7,381 tracks, none short
repaired           -386.1 ps  -136,645 ps   +2.6 ps
route                                                                                       0
final, extracted   -260.3 ps  -66,519 ps    +3.1 ps                                         0
=================  =========  ============  =================  ===========================  ==========

Detailed routing took 9 minutes and left no antenna violation. The top's own
cells, the tiles aside, came to 30,158 (11,690 of them buffers) and 3,639 um2,
with 9.6% SLVT. With the tiles' 26,418 each, 241,502 cells are placed in all.

What the routed top misses
--------------------------

The dispatch stage misses setup by 260.3 ps at SS. Its worst path runs from the
completion register in the middle channel through the source's match to a
ready bit of tile 7's write port, at the west end of the die::

   u_broadcast.completion_tag[17] (CLK 518.8 ps)   580.6
   rebuffer2134/Y (BUFx3)                           862.6   fan-out to the twelve sources
   _25100_/Y (AND4x1, 12.0 fF, 153.7 ps slew)      1088.8
   _25142_/Y (AND4x2, 16.9 fF)                     1205.1
   rebuffer13884/Y (BUFx3)                         1678.6
   u_tile_7/wr_ready[3]                            1688.3   required 1428.0, slack -260.3

The path takes 1,108 ps from the register's output to the tile's pin, where the
clocks leave it 847 ps. Seven repeaters take 395 ps of it, on the way from the
middle channel up to the match logic in the strip and from there to the tile at
the die's west end. Repairs after global routing made no headway on it, in
either routing. The final report also lists 18 pins
over the slew limit of 320 ps, most of them the tiles' scan outputs on their way
to the east edge (up to 829 ps at ``scan_out[14]``) and the input of the clock
mux's neighbour ``_19029_`` (961 ps), because the global route stage's design
repair was taken back.

Checks on the final layout
--------------------------

``make check-clamps-placed POWER_PLACED=build/sched_top/final.def`` passed with
344 clamps on 344 outputs of tiles 4-7, and ``make scan-shift`` flushed all 20
chains of both levels' final netlists::

   check_clamps: 4 tiles, 344 outputs, 344 clamps found, 1 enable
   FIGURE scan_chains_flushed 20
   SCAN PASS

The sign-off run of this layout has a record of its own in the run table.
