Top placed with the completion register in the middle channel
==============================================================

The completion register (``cpl_valid`` and ``cpl_tag``, 36 flops) was moved
from the south strip to the channel between the halves, beside the other-half
bus registers. It drives the completion pins of all eight tiles, which face the
inner channels, and the scoreboard in the north strip, so from the middle its
fan-out wires are the shortest. The run was made with
``make sched_top-global_route sched_top-report PNR_THREADS=4`` on the sources of
commit "Move the top's completion register to the channel between the halves"
with the global route settings of the commit after it, which act only from
global routing on. The tile's views were those rebuilt from its routed block
with the denser grid and port buffers, and the top was synthesized again from
the committed RTL.

After the clock tree and repair the slow corner misses setup by 0.7 ps on one
endpoint, and hold is met at both corners::

   flow: clk slow mean insertion 656.6 ps
   flow: clock tree slow setup wns -207.6 ps tns -34284.2 ps, hold wns -115.0 ps tns -39760.7 ps
   flow: repaired slow setup wns -0.7 ps tns -0.7 ps, hold wns 20.4 ps tns 0.0 ps
   flow: repaired fast setup wns 320.0 ps tns 0.0 ps, hold wns 5.0 ps tns 0.0 ps

The wakeup loop was timed on the clock tree stage's database with propagated
clocks, so each path runs from a tile's request flops through the tile's own
clock-to-bus arc, the top's wires (and in the west the clamp) and the receiving
tile's setup arc, both from the tile's slow Liberty view::

   flow: wakeup loop east setup slack 154.8 ps
   flow: wakeup loop west setup slack 22.1 ps
   flow: write ports setup slack 0.2 ps
   flow: far buses setup slack 2.9 ps
   flow: issue words setup slack -0.7 ps

In the worst west path (``u_tile_4/bus_tag[6]`` to ``u_tile_7/peer_tag[6]``)
the tile's arc takes 436.8 ps, the top from pin to pin 172.4 ps (clamp 32.8 ps
and four repeaters), within its 212 ps share, and the receiving tile's setup
arc 347.3 ps.

==========================  ==========================  ==========================
Figure                      Completion in south strip   Completion in middle
==========================  ==========================  ==========================
setup after tree (slow)     -65.3 ps                    -0.7 ps
TNS after tree (slow)       -5015.3 ps                  -0.7 ps
hold after tree (fast)      +8.7 ps                     +5.0 ps
wakeup loop east            +192.1 ps                   +154.8 ps
wakeup loop west            +118.7 ps                   +22.1 ps
write ports                 -65.3 ps                    +0.2 ps
far buses                   -64.4 ps                    +2.9 ps
==========================  ==========================  ==========================

The figures with the completion register in the south strip come from the
flow's run at commit "Space the top's M7 straps at 2.5 um, which every row
piece between the tiles still meets", on the tile's earlier views. The west
loop lost most of its margin because the repair buffers the clamped bus net as
one tree whose trunk also reaches the dispatch logic in the north strip, and a
peer may hang off that trunk. In one run of the same sources with the old
netlist the west loop came to +4.1 ps, so the loop is met but its margin
depends on how the repair shapes these trees.

Not checked in this run: the placement utilization check, which holds only the
tile, and sign-off's own timing, which needs the routed top.
