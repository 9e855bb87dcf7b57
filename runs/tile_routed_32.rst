Tile routed at 32 entries
=========================

The placed tile of the run "Tile placed at 32 entries" was taken through the
clock tree, global and detailed routing, fill and the stream with
``make sched_tile-final sched_tile-gds sched_tile-abstract PNR_THREADS=8``, on
the sources of commit "Take the blocks through clock tree, routing, fill and
stream". The whole flow from synthesis to the final DEF took about two minutes
on 8 threads.

Clock tree
----------

The tree was built from the ``clk`` pin on M5's wire values, with a skew limit
of 30 ps. It has 249 buffers in five to six levels over 3,836 flops, with the
registers' latency between 215.8 and 232.8 ps (17.0 ps of skew) at the slow corner::

   flow: clk slow mean insertion 215.5 ps
   flow: clk fast mean insertion 116.0 ps

The top balances its own flops to the mean insertion of 215.5 ps at the slow
corner and 116.0 ps at the fast one. The 32 clock gates are reached up to 97 ps
before the last flop, which the timer counts as skew but which costs no path.

Repair
------

The constraints were read again with the tree in place, so that the port
budgets count from the registers' mean clock arrival. Hold then failed at both
corners, mostly on ports that are registered at the pin and on shift paths,
which get hold repair because the scan enable is left free in the flow. The
repair inserted 1,192 hold buffers::

   flow: clock tree slow setup wns 6.4 ps tns 0.0 ps, hold wns -65.2 ps tns -9404.0 ps
   flow: clock tree fast setup wns 119.4 ps tns 0.0 ps, hold wns -39.3 ps tns -5961.7 ps
   flow: repaired slow setup wns 17.0 ps tns 0.0 ps, hold wns 18.2 ps tns 0.0 ps
   flow: repaired fast setup wns 125.8 ps tns 0.0 ps, hold wns 6.5 ps tns 0.0 ps

Hold aims for 5 ps beyond the constraints' 10 ps of uncertainty, as margin for
flat timing of the top.

Routing
-------

Global routing with a quarter of each layer's tracks held back used 42% of the
resources on M2 to M6. Two gcell edges near the middle of the core were over
the adjusted capacity by one track each, with free tracks left, so detailed
routing went ahead::

   M2   35.19%    M3   45.64%    M4   44.99%    M5   43.17%    M6   42.36%
   flow: router violations 0
   flow: antenna violations 0

Final
-----

Filler cells of all three threshold voltages fill the rows (the first try with
the RVT fillers alone stopped with DPL-0050, since rows next to LVT and SLVT
cells need their own). The final timing on extracted wires::

   flow: final slow setup wns 9.1 ps tns 0.0 ps, hold wns 19.2 ps tns 0.0 ps
   flow: final fast setup wns 125.0 ps tns 0.0 ps, hold wns 6.0 ps tns 0.0 ps

=============  =============  =============  ===========  ============
Stage          Setup (slow)   Hold (fast)    Overflow     Cell area
=============  =============  =============  ===========  ============
placed         +44.0 ps       not repaired                3,660 um2
clock          +17.0 ps       +6.5 ps                     3,829 um2
global_route   +12.8 ps       +6.9 ps        2 edges      3,859 um2
final          +9.1 ps        +6.0 ps        0 markers    3,859 um2
=============  =============  =============  ===========  ============

The hold buffers and the repairs took the cell area from 55.4% to 58.4% of the
core, above the 57% that the placed block's check accepts. That check holds
the placed block only, and the routing closed with room to spare.

Views
-----

The abstract and the Liberty models were written from the final block, the
slow and the fast corner each in its own session, from the constraints without
their ``set_driving_cell`` lines and with the tree's mean arrival::

   build/sched_tile/abstract/sched_tile.lef
   build/sched_tile/abstract/sched_tile_slow.lib
   build/sched_tile/abstract/sched_tile_fast.lib

The abstract holds the signal pins, obstructions on M1 to M6, and the VDD and
VSS pins on the M6 straps.
