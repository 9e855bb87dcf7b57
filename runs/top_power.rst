Top power and area
==================

The record "Top buffers" left two causes of the top's buffers in place: the
dispatch register's broadcast to the write lanes, and the hold need of the
dispatch inputs. This record builds a change at each cause, adds a recovery
stage after global routing, and ends with the layout of release 1.2. The
targets of this job are at most 38,000 cells of the top's own in its final
layout and at most 24.0 mW of the top's own power on the workload, with every
figure of release 1.1 held; they are this job's own and are not among the
sign-off limits. Release 1.1 (run O8) has 45,570 cells and 27.1 mW; run T2,
the base of this job, has 40,042 cells and 25.85 mW.

Every run is on the frozen RTL of commit 8a79814 and the tile of release 1.1,
on 4 threads, each in a checkout of its own with a build folder of its own.
Power is sign-off's power check alone (``signoff run signoff/sched_top.toml
--only power``) on a final layout. It counts the top's own cells only, since
the tile's timing views carry no power, and it is the figure that the record
"Top buffers" gave for T1 and T2. The command of each run is in the table
Commands at the end.

Base
----

T2 repairs hold only at the ends that miss a margin of 5 ps. Its figures were
repeated by its command (its final DEF equals the first run's byte for byte),
and ``make flat-timing`` was run on its final layouts, both levels' netlists
written from the routed databases with extracted wires (not sign-off's SPEF).
Every group passes in all three modes at SS and FF. The worst hold is
+5.5 ps at FF in the functional modes and +4.6 ps in scan shift, and hold
inside the tiles is +7.3 ps, so the margin of 5 ps holds across the boundary.

==============================================  ==================  ==================
Flat timing of T2                               SS                  FF
==============================================  ==================  ==================
worst setup, func                               +55.2 ps            +288.7 ps
worst hold, func / scan_shift                   +12.4 / +12.4 ps    +5.5 / +4.6 ps
east / west wakeup loop, setup                  +219.0 / +177.4 ps
skew across the block (limit 100 ps)            64.1 ps             40.1 ps
skew between tiles of a half (limit 79 ps)      66.7 / 68.0 ps
port registers from their mean (limit 30 ps)    18.7 ps             19.6 ps
==============================================  ==================  ==================

The dispatch broadcast
----------------------

``make sched_top-broadcast-estimate`` reads a final layout with the activity,
parasitics and power table of a sign-off power run on it, and gives each word
bit of the dispatch register its tree, the tree's wire and pin capacitance by
half, its toggle rate, and the power of the wire, pins and buffers. On T2 the
432 word bits drive 2,050 buffers and inverters and 16,925 loads, all in the
north strip, and switch 11.0 pF/ns, 3.97 mW in all (2.70 mW in wire and pins
at 0.7 V and 1.27 mW inside their buffers). The estimate's switching power
equals the power table's for the same drivers. The payload bits reach about
23 loads over 36 um, the crossbar's gates beside the register; the tag bits
reach 65 to 76 loads over 140 to 230 um, the scoreboard's, the lanes'
matches and the crossbar's. The record's 7.5 mW of the class "dispatch
register to write lanes" also holds the crossbar's outputs to the lanes,
which are not rooted at the register and are not in this estimate.

=============================  =========  ===========================  ========  ===========
Tree of the word bits          Power      Cells                        Saving    Cells saved
=============================  =========  ===========================  ========  ===========
present tree (T2)              3.97 mW    2,050
(a) planned trunk per bit      3.56 mW    604                          0.41 mW   1,446
(b) copy of the word per half  3.94 mW    662, 864 flops, 12 gates     0.03 mW   512
=============================  =========  ===========================  ========  ===========

The trunk is modelled with a stage every 56.7 um (where a segment's wire
delay equals a BUFx4's own) and 41% more wire than the present trees route,
which costs both candidates; with the routed wire its saving would be about
1.1 mW. The copies remove the register's trees but add their own (2.21 mW),
the feed from the dispatch inputs to both copies (1.02 mW) and the copies'
flops and clock gates (0.71 mW). The estimate favours (a), and both were built.

(b) A copy of the word per half. The RTL change loads a copy of each slot's
72-bit word per half in C0, behind a clock gate per slot that opens only for a
valid operation to a port of that half, steers each lane's word from its
half's copy, and keeps in the dispatch register only what C1 reads. Against
the locked testbench it passed all ten runs with every figure unchanged, the
tile's bench, ``make power-down`` and ``make reset-x``, and the mutant check
caught 29 of 30 mutants and 19 of 20 control mutants, as release 1.1's RTL.
Synthesis gave 25,156 cells of the top's own against 24,066 (587 more flops)
and -118.9 ps against -90.7 ps. The top's clock script builds its tree on
named nets, which leaves the gates' clock nets without a tree: the first
layout run had slews of 1.6 ns behind them. With the gates' nets named too
(copy1), their branches were not balanced against the rest and came about
220 ps late: hold missed by 350 ps after the repair at the tree, and after the
repair at global route setup missed by 690.3 ps and hold by 359.5 ps, with
25,149 tracks over. Run copy2 (placement keeps the netlist) ended global
route at -490.7 ps and -158.4 ps with 30,715 tracks over. The change was not taken further: the estimate
gives it no saving, synthesis adds 1,090 cells, and its clock gates need a
tree of their own. The RTL change, its clock script change and its
specification text are kept as ``runs/top_power_slot_copy.patch``, which the
commands below apply.

(a) A planned trunk per bit. ``broadcast_plan=1`` runs the top's own part of
the resize stage (``flow/sched_top/resize.tcl``): it takes the buffers of
timing-driven placement out of the trees of the 432 word registers and of the
inverters behind them (1,224 buffers on 606 nets), then drives each net's
loads through a trunk each way along the strip, one BUFx4 stage every 55 um,
from a BUFx6f beside the register, with leaf buffers where a stage has more
than 24 loads, and keeps the new nets from the later repairs. It planned
1,129 buffers, 95 fewer than placement had put there. The repair after
placement ended at -23.2 ps, and after the repair at global route setup missed
by 243.1 ps at SS, with 6,806 tracks over on 542 edges (plan1). The trunk
serves every load alike, while the repairs had split the critical loads of
the dispatch stage from the rest, and the kept nets leave them nothing to
split. The layout was not routed.

The dispatch inputs' hold
-------------------------

``make sched_top-input-spread`` gives, at FF and SS, the early and late clock
arrival at the port budgets' reference, the latest late arrival at the
registers that the ``disp_`` and ``cpl_`` inputs reach, and the port
registers' gap from their mean. On T2's final layout at FF::

   spread: reference u_dispatch.op[477]$_DFF_P_/CLK early 294.2 late 344.1 ps
   spread: completion 108 291.9 345.0 348.7 54.6
   spread: dispatch 481 289.5 346.1 350.6 56.4
   spread: scoreboard 384 289.6 340.5 343.8 49.7
   spread: 1565 port registers, mean 318.7 ps, largest gap 19.6 ps

An input's minimum delay counts from the reference's early arrival and the
input is captured at its register's late arrival. Of the 56.4 ps between
them, 49.9 ps lie at the reference itself, between its own early and late
arrival: the derates of the clock path, for which the input delay's
reference gets no credit against the capture clock. The dispatch registers
trail the reference's late arrival by 6.5 ps at most. A skew target around the
reference can remove only those 6.5 ps; only clocking the input registers
ahead of the rest removes more, and the port registers must stay within
30 ps of their mean, 19.6 ps in T2.

``input_register_lead`` sets that lead on the input registers' clock pins and
has the tree builder build it as skew. At 20 and 40 ps (lead20, lead40) the
tree's mean insertion rose from 566 to 590 ps at SS (the tiles' half buffers
are balanced to the tiles' own insertion), the inputs of lead20 came out later
than the outputs, and only lead40 narrowed the spread, at global route from
74.4 to 46.0 ps at FF, with 2,705 hold cells against T2's 3,759. With the
tree builder given the small buffers as well (lead10w, 10 ps), the insertion
rose to 627 ps. Each missed setup or the overflow of O8 at global route.

=======  =========  ========  ========  ==========  ========  =========  ==========
Run      Insertion  GR setup  GR hold   Overflow    Cells GR  Hold GR    Port gap
=======  =========  ========  ========  ==========  ========  =========  ==========
T2       566 ps     +61.6 ps  +5.9 ps   5,275       39,993    3,759      30.9 ps
lead20   590 ps     +53.3 ps  +6.0 ps   6,287       39,541    3,241      23.6 ps
lead40   589 ps     -253.3    +5.0 ps   5,891       38,569    2,705      34.6 ps
lead10w  627 ps     -282.1    +5.0 ps   6,076       42,456    3,854      16.2 ps
=======  =========  ========  ========  ==========  ========  =========  ==========

Insertion is the tree's mean at SS; the port gap is at FF on the global
route's estimate. The lead was not taken further, and the dispatch inputs
keep the hold cells that the derates call for.

Recovery after timing
---------------------

The router's own power recovery changed no cell (run T11). The top's recovery
stage (``flow/sched_top/recover.tcl``, between global and detailed routing)
takes the candidates from the global-routed layout: buffers and pairs of
inverters whose removal keeps the slack through them above a setup margin at
SS and a hold margin at FF with the scan enable free, and cells that a
smaller drive of the same function and threshold voltage serves. It applies
them in batches within a trial, times the batch in full, takes the whole batch
back and applies it again without the changes on paths that fell under the
margins or nets newly over a limit, and stops when a batch keeps nothing.
The margins come from T2 itself: from its global route to its final layout
the endpoints within 200 ps of setup lost up to 71.9 ps (the write masks of
tile 4) and those within 50 ps of hold up to 23.9 ps (the issue outputs), so
the stage keeps 75 ps of setup and 25 ps of hold through every cell that it
changes. Changed nets are routed again without the passes against overflow,
which otherwise moved untouched nets of the north strip and took 47.5 ps from
a credits path. The stage takes 6 to 11 minutes on 4 threads.

The first version had no bound on how far a changed net may reach. On T2 it
removed 4,778 cells at global route with setup and hold held there, but 91 of
the nets that it merged or weakened broke a slew or load limit on the routed
wires, the ECO stage's repeaters on them took setup to -96.4 ps at SS, and
each of those nets spans 94.9 um or more. ``recover_reach`` now bounds the
half perimeter of the cells of a changed net, and the stage also drops the
buffers that the removal command leaves in place, which the first version
counted as removed. The runs below are all on T2's global route, with the
stage as it is on main; R0 has a reach of 1,000 um, that is no bound.

=====  =====  ==========  ==========  ==========  =============  ========  ==========
Run    Reach  Stage       Cells GR    Nets over   Final          Cells     Area
=====  =====  ==========  ==========  ==========  =============  ========  ==========
T2     none   not run     39,993      1           +55.1/+5.5 ps  40,042    5,830 um2
R25    25 um  -522        39,471      1           +57.8/+4.4 ps  39,520    5,706 um2
R60    60 um  -1,550      38,443      1           +17.8/+3.2 ps  38,492    5,299 um2
R80    80 um  -2,344      37,649      5           +40.5/+3.7 ps  37,707    5,064 um2
R120   120    -3,716      36,277      58          -2.2/+4.7 ps   36,461    4,957 um2
R0     1,000  -2,736      37,257      19          +63.7/+4.2 ps  37,356    5,409 um2
=====  =====  ==========  ==========  ==========  =============  ========  ==========

Nets over is the count of nets over a slew or load limit that the ECO stage
finds on the routed wires, Final is setup at SS and hold at FF after the final
stage, and Cells and Area are the top's own in the final layout. R25, R60 and
R120 also ran the ECO stage's repair of the last misses
(``eco_timing_repair=1``), which found nothing to repair in R25 and R60; in
R120 setup missed after the nets were routed again. The trials do not fall in
the same order at every reach, so the figures do not move evenly with it: R0
kept fewer changes than R120 and R60 a larger loss of setup than R80. R80 is
the reach that the unbounded run gives (below the 94.9 um of the first net
that broke a limit), and it has the fewest cells of the runs whose final
timing holds with a clear margin. Power was measured on two: 25.59 mW for
R25 and 23.20 mW for R80, against T2's 25.85 mW; most of R80's gain is the
6,245 cells that it gave a smaller drive.

Release candidate
-----------------

R80 is T2 with the recovery stage, and became the top's flow
(``flow/sched_top/setup.tcl``: ``hold_unpadded 1``, ``hold_margin 5``,
``recovery 1``). It meets both targets of this job and keeps the figures of
release 1.1 that were measured on it before the release run:

=========================================  ==============  ==============  ==============
Figure                                     O8 (rel. 1.1)   T2              R80
=========================================  ==============  ==============  ==============
top's own cells, final (target 38,000)     45,570          40,042          37,707
top's own power, workload (target 24.0)    27.1 mW         25.85 mW        23.20 mW
top's own cell area                        6,273 um2       5,830 um2       5,064 um2
setup at SS / hold at FF, flow's final     +17.8/+20.4 ps  +55.1/+5.5 ps   +40.5/+3.7 ps
sign-off slack check, SS setup / FF hold   +14.4/+19.8 ps                  +58.9/+4.7 ps
global route, tracks over (edges)          5,479 (522)     5,275 (391)     5,275 (391)
router violations                          0               0               0
flat timing, worst hold at FF              +6.4 ps         +4.6 ps         +3.7 ps
flat port registers from their mean        11.5 ps         19.6 ps         19.6 ps
=========================================  ==============  ==============  ==============

The sign-off slack figures of R80 come from ``signoff run signoff/sched_top.toml
--only slack,electrical`` on its final layout, which passed 54 of 54 and 19 of
19 items. Flat timing of R80 passed every group in all three modes at SS and
FF: loops +216.8 ps east and +174.1 ps west, skew 63.3 ps across the block,
67.1 and 68.1 ps within a half. Hold at FF has moved down from release 1.1's
figures in every one of them, since the repairs now pad only the ends that
miss, and is still positive everywhere. The figures of the release run are
in the record "Release 1.2".

The routed top of R80 with its straps (``make sched_top-routed-picture``) and
the same layout without metal, its cells shaded by part of the floorplan
(``make sched_top-parts-picture``), both drawn from the final DEF of
``make sched_top-final`` at commit 0974faf:

.. image:: ../doc/images/sched_top_routed.png
   :alt: The routed top of release 1.2, the power straps over the tiles and strips

.. image:: ../doc/images/sched_top_parts.png
   :alt: The top of release 1.2 without metal: north strip orange, channels blue, south strip green, tiles outlined

Buffer classes
~~~~~~~~~~~~~~

``make sched_top-buffer-trace`` on the final layouts of O8, T2 and R80, with
the power of each one's sign-off power run. The trace gives a cell the step
that inserted it, so the cells that the recovery removed are missing from
their own step, and the cells that it downsized keep theirs.

================================  ======  ======  ======  ========  ========  ========
Net class                         O8      T2      R80     O8 mW     T2 mW     R80 mW
================================  ======  ======  ======  ========  ========  ========
clock                             219     219     219     2.12      2.12      2.12
scan                              4,137   598     546     0.64      0.07      0.05
reset and configuration           315     311     277     0.01      0.01      0.00
dispatch inputs                   5,142   3,908   3,850   1.82      1.43      1.40
dispatch register to write lanes  4,914   4,912   3,986   7.50      7.41      5.65
write lanes to tiles              2,125   1,661   1,544   0.40      0.32      0.27
scoreboard reads and writes       1,389   1,318   978     0.70      0.71      0.46
tag and cancel broadcast          1,253   1,256   1,138   2.08      2.04      1.72
completion wakeup                 816     735     686     0.41      0.40      0.35
issue outputs                     1,594   1,401   1,389   0.65      0.60      0.58
credits                           170     173     167     0.05      0.05      0.05
other logic                       3,112   3,078   2,455   2.16      2.12      1.68
all                               25,186  19,570  17,235  18.54     17.26     14.33
================================  ======  ======  ======  ========  ========  ========

O8's power column is that of release 1.1's sign-off, T2's and R80's that of
their own power runs. The recovery took 2,335 buffers and inverters out of
the classes, 926 of them from the broadcast, and its downsizing took
1.76 mW from the broadcast's buffers. The dispatch inputs keep their
3,327 hold cells, as the section above explains.

Commands
--------

Each run is ``make sched_top-final sched_top_SET="..."`` in a checkout of its
own, with the settings below, which are those that differ from the flow of
release 1.2 (R80); runs that end at global route stop at
``sched_top-global_route``. copy1 and copy2 apply the patch first
(``git apply runs/top_power_slot_copy.patch``).

=======  ===============================================================================
Run      sched_top_SET
=======  ===============================================================================
T2       ``recovery=0``
copy1    ``recovery=0``
copy2    ``place_keeps_netlist=1 recovery=0``
plan1    ``broadcast_plan=1 recovery=0``
lead20   ``input_register_lead=20 recovery=0``
lead40   ``input_register_lead=40 recovery=0``
lead10w  ``input_register_lead=10 input_register_small_cells=1 recovery=0``
R25      ``recover_reach=25 eco_timing_repair=1``
R60      ``recover_reach=60 eco_timing_repair=1``
R80      none
R120     ``recover_reach=120 eco_timing_repair=1``
R0       ``recover_reach=1000``
=======  ===============================================================================

These runs were made before release 1.2's flow became the default, with the
same settings written against release 1.1's flow; the release run and a run of
``make sched_top-final`` at commit 0974faf built R80's final layout again.
