Top buffers
===========

Release 1.1 signs off both levels, but more than half of its top is buffers
and inverters.
Run O8 of the record "Top strip grid" ends with 45,570 cells of the top's own
(taps and fill aside) against 24,066 synthesized, and 25,186 of them are
buffers, inverters or delay cells. The top's own cells draw 27.1 mW on the
workload, 89.9 mW of the release's sign-off power less 62.9 mW for its eight
tiles. This record gives what those cells are for, read from O8's nets and
paths, and the attempts made to remove the ones that serve no need, against
two targets of this job: at most 38,000 cells of the top's own and at most
24.0 mW of its own power, with every figure of release 1.1 held. The targets
are this job's own and are not among the sign-off limits.

Every run below is on the frozen RTL of commit 8a79814 and the tile of release
1.1 (the tile's final layout was rebuilt in every run and was byte for byte the
release's), on 4 threads. What each attempt changed is a named setting of the
flow, at release 1.1's value by default (``flow/lib/common.tcl`` and
``flow/sched_top/setup.tcl``), and the table Commands below gives the one make
command that repeats each run. Run each in a checkout of its own whose
``build/`` is a folder of its own, since a run rebuilds every stage whose
settings differ; the settings of a run stay in ``build/sched_top/settings``.

The trace
---------

``make sched_top-buffer-trace`` (``scripts/buffer_trace.py``) reads the DEF of
every stage of a top's flow and its final DEF. It gives each buffer, inverter
and delay cell the step that inserted it, from the first stage that holds its
name and the name's prefix, and the net class that it serves, from the unit of
the register, port or tile pin at the root of its buffer tree and the units of
the loads beneath it. It also gives the part of the floorplan that holds it and,
where sign-off has run, its power from sign-off's power table. It fails on a
buffer that no stage inserted or that nothing drives, and
``make sched_top-buffer-trace-bad`` shows it failing on a copy of the final DEF
whose hold buffers were renamed::

   trace: final.def with tests/cases/buffer_trace_bad.sed applied, should fail
   trace: FAIL buffer stray30614 is in no stage before the final one

O8's final top, with the power of release 1.1's sign-off run. Setup and hold
columns add the repairs after the tree and at global route. Short counts the
cells, hold and clock aside, whose feed and loads lie within 25 um of each other
and which drive at most 24 loads, so that they serve neither distance nor
fanout.

================================  =====  =========  =====  ======  =====  =====  =====  ===  ======  =====  =====
Net class                         Synth  Placement  Port   Resize  Clock  Setup  Hold   ECO  All     Short  mW
================================  =====  =========  =====  ======  =====  =====  =====  ===  ======  =====  =====
clock                                                              218                  1    219            2.12
scan                              1      378        15     62             7      3,628  46   4,137   197    0.64
reset and configuration           35     207        1      68                    4           315     67     0.01
dispatch inputs                          53         475    2              1      4,611       5,142   420    1.82
dispatch register to write lanes  724    3,870             299            21                 4,914   291    7.50
write lanes to tiles              1,280  271                              1      573         2,125          0.40
scoreboard reads and writes       305    929               32                    123         1,389   291    0.70
tag and cancel broadcast          192    860               183            14     4           1,253   8      2.08
completion wakeup                 108    530               53             1      124         816     3      0.41
issue outputs                     587    77         584    120                   226         1,594   1,178  0.65
credits                           94     56         8      5              5      2           170     134    0.05
other logic                       638    1,950             308            130    86          3,112   927    2.16
all                               3,964  9,181      1,083  1,132   218    180    9,381  47   25,186  3,516  18.54
================================  =====  =========  =====  ======  =====  =====  =====  ===  ======  =====  =====

Synth is synthesis, Placement the design repair that the timing-driven global
placement runs and keeps, Port the buffer of each port, Resize the design and
setup repair after placement, and ECO the repairs on the routed layout. The
north strip holds 17,536 of the 25,186 cells, the channel between the rows
2,657, the inner channels 1,824, the south strip 2,476 and the channel between
the halves 693.

Causes
------

Hold repair, 9,381 cells and 2.25 mW. The repair after the tree added 4,784
and the repair at global route 4,597, at a margin of 10 ps over the
specification's 10 ps hold uncertainty. To see what the final tree needs, the
hold buffers were removed from O8's final layout and its hold was timed again
with placement wires at both corners. 878 endpoints were then under the 10 ps
margin at FF and 671 under zero. The table counts those under 20 ps at FF:

=================================  =========  ===========  ===========
Endpoints without hold buffers     Under 20   Worst FF     Worst SS
=================================  =========  ===========  ===========
dispatch inputs to the register    475        -63.5 ps     -86.8 ps
dispatch inputs to the scoreboard  363        -33.5 ps     -50.6 ps
write lanes to the tiles' pins     221        -1.9 ps      over 20 ps
scan shift between top registers   about 400  -2.2 ps      over 20 ps
=================================  =========  ===========  ===========

The dispatch inputs need delay because of their clocks, not their paths. Their
minimum delay of 0 counts from the clock pin of the register nearest the mean
arrival, which the timer takes early, and each is captured at its own
register's late clock, with no credit for the tree that the two share. For
``disp_op[472]`` at FF the reference arrives at 296.5 ps and the capture clock
at 350.9 ps; with the 10 ps uncertainty and 6.1 ps of library hold the path
needs 70 ps, and its input buffer and wire give 16. Its nine hold buffers give
140 ps and leave 85.5 ps of slack.

The scan paths need almost nothing in the final tree, and 3,628 buffers serve
them. The router's hold repair pads ends that meet hold narrowly unless it is
told to repair only those that miss. At global route 87 endpoints missed, and
4,597 buffers were added. A shift path from ``lane[3].u_lane.word[127]`` to
``word[3]`` ends with 46.3 ps of slack behind one ``BUFx4`` of 27.3 ps, which it
would meet by 19 ps without.

The hold buffers on paths to and from the tiles' pins (the write lanes, the
issue outputs and the completion register) are 923 of the 9,381, so the skew
between the tiles' clock pins and the top's registers makes at most a tenth of
them.

Repair in placement, 9,181 cells. The timing-driven global placement runs
design repair on its last pass and keeps what it adds: 13,261 buffers, of
which the later repairs remove 4,080. They were placed for cells that were
still moving. 3,870 serve the dispatch register's fan-out to the write lanes.
Each of the register's 486 bits drives about 80 loads across the 374 um strip
(``u_dispatch.op[456]`` drives 84 through 14 buffers), so those nets need a
tree, and their buffers draw 7.5 mW, most of it in the wires that the workload
switches each cycle. The fan-out limit of 24 adds little: after placement 87
nets were over it.

Port buffering, 1,083 cells: a buffer at every port, which sign-off asks for.
Synthesis, 3,964 cells, mostly the inverters behind the scan registers, which
have only a QN output. The ECO's 47 are the 26 repeaters of the west tiles'
scan outputs, their port buffers and 10 buffers of one net over its slew limit.

Repeaters left near their loads. Of the 3,516 short cells, 1,468 are from
synthesis (1,573 of the short cells are inverters) and 1,006 are port buffers,
such as the issue outputs' buffer and inverter for each bit beside its
register. 824 are repeaters of the placement's repair whose loads ended near
their feed, and about 220 come from the later repairs. Those 1,044 serve
neither distance nor fanout, but only timing could say whether they serve a
path; they were not removed one by one.

Attempts
--------

Each attempt was judged at global route against O8 (setup after repair +23.5
ps at SS, hold +20.6 ps at FF, 5,479 tracks over on 522 gcell edges short of
tracks), and routed in detail only with no more overflow and with setup within
about 5% of the period. Power comes from sign-off's power check alone
(``signoff run signoff/sched_top.toml --only power``) on the final layout,
since it cannot run on a global-routed one. Cells are those of the top's own.

Hold repair against its cause. T1 repairs only the ends that miss its margin
(``hold_unpadded``). T2 also lowers the margin to 5 ps: the top's sign-off hold
in release 1.1 was within 0.6 ps of its flow's final figure, and the margin of
a few picoseconds that flat timing needs stays with the tile's own repair.

Delay cells for the dispatch inputs. The kit's ``HB`` delay cells give far more
delay a cell than a buffer but are left out by the list of cells that the flow
does not use. T3 lets both hold repairs use them, T4 and T5 only the repair after
the tree, T6 every step of the top, and T7 makes each dispatch input's port
buffer an ``HB4xp67``.

Buffers at their loads' final places. T8 to T10 have the timing-driven global
placement leave the netlist alone (``place_keeps_netlist``), so that design
repair after placement buffers each net where its loads end.

Power recovery. T11 runs the router's power recovery
(``repair_timing -recover_power 100``) after the setup repair at global route,
and the same command was run on T1's final layout with its extracted wires.
Neither changed a cell, since the command repairs setup when given a margin
and found nothing to give back on these paths.

=====  =======================================  =========  ========  ========  ==============  ==========  ========  ======
Run    Change from O8                           GR setup   GR hold   Overflow  Final setup     Cells       Hold      Power
=====  =======================================  =========  ========  ========  ==============  ==========  ========  ======
O8     none                                     +23.5 ps   +20.6 ps  5,479     +17.8/+20.4 ps  45,570      9,381     27.1 mW
T1     repair only ends that miss, margin 10    -30.1 ps   +10.7 ps  5,230     +40.5/+11.1 ps  40,240      4,010     25.9 mW
T2     T1 at a margin of 5 ps                   +61.6 ps   +5.9 ps   5,275     +55.1/+5.5 ps   40,042      3,759     25.9 mW
T3     T1 with delay cells in both repairs      -269.2 ps  +10.8 ps  5,338     -204.1/+10.4    37,636      1,691                
T4     T1 with delay cells after the tree       -266.8 ps  +10.8 ps  5,338     -175.6/+9.9 ps  37,740      1,795                
T5     T4 at a margin of 5 ps                   -284.7 ps  +5.9 ps   5,128     -197.9/+3.8 ps  37,647      1,695     
T6     T2 with delay cells in every step        -18.1 ps   +6.0 ps   5,382     +6.0/-8.1 ps    39,118      1,606     
T7     T2 with a delay cell at each input       -29.8 ps   +6.0 ps   5,602     not routed      41,282 GR   2,010     
T8     placement keeps the netlist, T3          -141.7 ps  +2.4 ps   7,243     -130.5/+7.9 ps  34,911      1,617                
T9     placement keeps the netlist, T5          +12.3 ps   -0.6 ps   6,819     -27.9/-4.3 ps   36,155      2,486     
T10    placement keeps the netlist, T2          -156.6 ps  +4.4 ps   6,906     not routed      36,904 GR   3,749     
T11    T1 with power recovery at global route   -30.1 ps   +10.7 ps  5,230     as T1           as T1       as T1     as T1
=====  =======================================  =========  ========  ========  ==============  ==========  ========  ======

Overflow is in tracks over, and the gcell edges short of tracks were 336 (T1
and T11), 391 (T2), 563 (T3 and T4), 263 (T5), 401 (T6), 290 (T7), 1,123 (T8),
774 (T9) and 656 (T10). Final setup is at SS and hold at FF, from the flow's
final report on extracted wires. GR marks a count of the global-routed layout.
Power is sign-off's, 25.87 mW for T1 and 25.85 mW for T2. The first runs of
T3, T4, T5 and T8 were routed in detail by a make run before their global route
had been judged, and their results are kept here as they came.

Every row was run again at commit 3aa3561, whose flow still had release 1.1's
settings, with the same settings as the table below gives against release
1.2's flow, each in a folder of its own, and all but T6 gave the figures that the first
runs had printed; T2's final layout was byte for byte the first run's. The
first runs of T3, T4 and T8 shared folders with later runs, which had removed
their overflow and cells before these were read, and the figures above come
from the runs again. The first T6 froze the delay cells in a way that is not
known any more: it printed +31.0 ps and +5.7 ps at global route, 6,157 tracks
over on 403 edges and 38,739 cells with 2,554 hold cells. The setting
``hold_delay_cells=every`` frees them in every step of the layout, and the row
gives what that does. Its route was run this time and misses hold by 8.1 ps at
FF. T9, which was not routed at first, was routed this time: detailed
routing ended with no violation after 9 minutes, and the final layout misses
setup by 27.9 ps at SS on one input path (``disp_op[470]`` to
``u_scoreboard.high_select[183]``, through a delay cell) and hold by 4.3 ps at
FF on one end; its port registers lie up to 40.9 ps from their mean, over the
30 ps that the port budgets allow, and its power is 25.01 mW.

Commands
--------

Each run is ``make sched_top-final sched_top_SET="..."`` with the settings
below (T7, T10 and T11 stop at ``sched_top-global_route``). The settings are
those that differ from the flow of release 1.2, which repairs hold only where
it misses (``hold_unpadded=1``) at a margin of 5 ps and runs the recovery
stage (record "Top power and area"); O8's settings give release 1.1's final
layout byte for byte.

=====  =====================================================================
Run    sched_top_SET
=====  =====================================================================
O8     ``hold_unpadded=0 hold_margin=10 recovery=0``
T1     ``hold_margin=10 recovery=0``
T2     ``recovery=0``
T3     ``hold_margin=10 hold_delay_cells=both recovery=0``
T4     ``hold_margin=10 hold_delay_cells=tree recovery=0``
T5     ``hold_delay_cells=tree recovery=0``
T6     ``hold_delay_cells=every recovery=0``
T7     ``port_buffer_cell=HB4xp67_ASAP7_75t_R port_buffer_ports=disp_* recovery=0``
T8     ``place_keeps_netlist=1 hold_margin=10 hold_delay_cells=both recovery=0``
T9     ``place_keeps_netlist=1 hold_delay_cells=tree recovery=0``
T10    ``place_keeps_netlist=1 recovery=0``
T11    ``hold_margin=10 route_power_recovery=100 recovery=0``
=====  =====================================================================

What the attempts found
-----------------------

T1 and T2 take the hold buffers from 9,381 to 4,010 and 3,759 with timing
held, and T2 has the better setup at every stage. Their remaining hold
buffers are the dispatch inputs' need (3,378 in T2), which only delay serves.
T2 ends at 40,042 cells, 2,042 over the target.

Delay cells cut the dispatch inputs' hold buffers from 3,378 to about 1,400,
and T5 ends at 37,647 cells. But with them in the netlist, the router's setup
repair at global route ended worse than it began and was taken back in full::

   [INFO RSZ-9930] The repair is taken back (WNS -393.411, TNS -137138.4,
   area +29.2%): timed in full, it ended worse than it began.

The dispatch stage then misses by 198 ps after routing, from
``u_dispatch.op[230]`` to ``lane[1].u_lane.ready[1]`` through cells left at
their first sizes. Where the repair was not taken back (T6, T7), its buffers
raised the overflow above O8's, and T6 used the delay cells as ordinary
repeaters too (3,743 delay cells against 2,554 hold cells).

With the placement keeping the netlist, T9's global-routed layout holds 2,556
buffers of the placement and the repairs against O8's 10,041, and 36,052 cells
with setup met. Its route, though, has 6,819 tracks over on 774 edges, with 8,700 tracks over
115% at x = 166 um in the north strip, within the middle half of the dispatch
pins (x = 80 to 173 um). What crowds that spot was not traced.

No attempt met both targets with the gates held, so release 1.1 stays the
release. The best figures with timing and routing held are T2's: 40,042 cells
(2,042 over the target) and 25.85 mW (1.85 mW over). T2 removes 5,622 of O8's
hold buffers and 1.2 mW. What is left of the power is mostly the dispatch
register's broadcast to the write lanes, 7.5 mW of buffers and wire in O8,
which no attempt changed.

Not done
--------

No planned repeater tree for the dispatch register's fan-out was built, which
is the change that the trace points to for power: it needs placed stages along
the strip that the placer and the repairs keep. No clock-tree target was set to
clock the dispatch register nearer its reference register, which would lower
the inputs' need for delay. Power recovery by sizing on positive slack was not
reached, since the router's command changed nothing. Sign-off was run only for
the power check on T1 and T2; no other check ran on any attempt.
