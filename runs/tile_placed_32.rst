Tile placed at 32 entries
=========================

The window grew from 24 to 32 entries a tile, so the tile was synthesized again
and placed on a core sized for the new netlist. The run was made with
``make sched_tile sched_tile-report sched_tile-check PNR_THREADS=8`` on the
sources of commit "Size the tile for 32 entries".

Synthesis gave 21,365 cells of 3,150 um2, with 3,836 flops. The floorplan stage
then chose a core of 81.27 um (301 rows), against 69.93 um at 24 entries::

   flow: cell area 3149.7 um2, 279.6 um2 more with scan flops
   flow: core 81.270 um square, 301 rows of 1505 sites
   flow: 3836 scan flops in 2 chains

Timing was met with ideal clocks at the slow corner. The worst path runs from a
grant flop of the picker to the own wakeup bus (``bus_tag[6]``), with 44.0 ps
to spare. The two halves of the one-cycle wakeup loop were reported on their
own::

   flow: setup wns 44.0 ps, tns 0.0 ps
   flow: peer buses to request flops        111.8 ps slack (peer_tag[11] to u_request.request[20])
   flow: request flops to own bus            49.1 ps slack (u_request.request[25] to bus_tag[6])
   vt share: 2311 SLVT of 24351 cells, 9.5% against at most 32.0%
   utilization: cells 3660.2 um2 in a core of 6604.8 um2, 55.4%, accepted 51.0% to 57.0%

============================  ============  ============
Figure                        24 entries    32 entries
============================  ============  ============
synthesized cells             15,658        21,365
core side                     69.93 um      81.27 um
setup slack after repair      +55.3 ps      +44.8 ps
placed utilization            not recorded  55.4%
SLVT share                    not recorded  9.5%
============================  ============  ============

The loop cone needed far less SLVT than planned (2,311 cells against about
3,000), because repair met the loop with standard cells. Hold was not repaired
at this stage, and the placed picture was drawn again from this run. The slack
after repair is the figure that the resize stage prints, with ideal clocks.
