Release 1.3 run
===============

The release run of 1.3, which adds the 950 MHz grade to the block, was made from commit ba4f9f1, in
a fresh clone placed beside the working checkout, in a plain ``build/`` folder with nothing in it,
on 15 cores and 47 GB. The RTL is unchanged, but flow files that both grades use changed since
release 1.2 (``flow/lib/floorplan.tcl``, ``flow/lib/common.tcl``, ``flow/sched_top/eco.tcl`` and
``flow/sched_top/setup.tcl``), so the clone ran ``make signoff`` for the 850 MHz grade first and
then ``make GRADE=950 signoff``. An earlier release run, from commit f635c05, failed at the 950
MHz top; it is recorded below, and the record "950 MHz grade" gives the fixes that followed it.

Verdicts
--------

The verdict lines, from ``build/logs`` and ``build/grade_950/logs`` of the clone::

   SIGNOFF PASS sched_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
      goals, faults, record
   SIGNOFF PASS sched_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sched_tile-950: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
      levels, goals, faults, record
   SIGNOFF PASS sched_top-950: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================  ========  ========================================  =====
Step                    Grade     Result                                    Time
======================  ========  ========================================  =====
``make signoff``        850 MHz   0 steps failed                            124 min
``make GRADE=950 ...``  950 MHz   1 step failed: ``make handoff``           113 min
======================  ========  ========================================  =====

The 850 MHz run took longer than release 1.2's 98 minutes because the CI run of the same commit
and two sign-off runs of the grade's trial layouts ran beside it. While the 850 MHz run was in
its top's sign-off, the 950 MHz layouts were built in the same clone by
``make GRADE=950 sched_tile-gds sched_tile-abstract sched_top-gds sched_top-abstract``, so
``make GRADE=950 signoff`` found them current and went straight to the sign-off runs. During the
950 MHz tile's sign-off, a picture command given with ``make -B`` rebuilt the 950 MHz top's flow
stages in the clone's grade folder again; its final DEF came out byte for byte the same
(``33b76049`` by md5), and the tile's files were not touched.

The 850 MHz grade's final DEFs equal release 1.2's byte for byte (tile ``459ba150``, top
``248ad498``), so its figures are release 1.2's: top setup +58.9 ps at SS, hold +4.7 ps at FF,
86.06 mW on the workload. The 950 MHz grade's final DEFs (tile ``81b6a561``, top ``33b76049``)
equal those of runs S1 and E15 of the record "950 MHz grade".

Targets of the 950 MHz grade
----------------------------

The hand-off step failed, and the run is therefore not a clean release::

   handoff: build/grade_950/sched_top/final.gds is older than build/grade_950/sched_top/final.def,
      so it is of an earlier layout
   handoff: 9 inputs missing or stale, nothing handed off

The step compares dates, and the ``make -B`` picture command above had written the top's final DEF
again after its GDS, views and sign-off outputs were made. The DEF's content did not change, but
the step rightly refused to hand off views that it cannot tie to the DEF. Release 1.2 stays the
released design until one clean run of both grades from a fresh clone of this commit, with
nothing else run in the clone, gives the same verdicts and writes the hand-off views.

Every other step passed. Against the grade's targets:

==============================================  ==============  =======================================
Target                                          Limit           950 MHz, this run
==============================================  ==============  =======================================
tile setup / hold, SS / FF                      0 ps            +10.8 / +5.1 ps
top setup / hold, SS / FF                       0 ps            +17.0 / +7.4 ps
flat setup / hold, all three modes              0 ps            +17.1 / +5.2 ps
wakeup loop, flat, east / west                  0 ps            +145.9 / +129.7 ps
skew across the block                           100 ps          50.7 ps
skew between tiles of one half, with derates    89 ps           65.7 ps east, 65.9 ps west
port registers from their mean                  30 ps           13.3 ps
SLVT share, tile / top                          32%             12.6% / 22.8%
die area                                        80,000 um2      79,853 um2
static drop at 1.25 times the power             3%              2.16% VDD, 1.15% VDD_V
drop at the workload's power, tile / top        0.4% / 2.0%     0.27% / 1.46% VDD, 0.65% VDD_V
cycle counts and throughput                     as specified    6.00 in, 8 out, 6 cycles, 1 / 2 cycles
mutants, all / control                          85% / 70%       29 of 30 / 19 of 20
clamps, final top                               344             344, one enable, bypass fault fails
scan chains flushed                             20              20
power-down, reset-x, probe, equivalence         pass            pass
==============================================  ==============  =======================================

Reported without a limit: 98.37 mW for the block on the workload, 8.81 mW a tile and 27.87 mW of
the top's own (86.06, 7.86 and 23.20 mW at 850 MHz), 63.1 mW on VDD and 35.2 mW on VDD_V; 26,514
cells in the tile and 38,782 of the top's own (26,418 and 37,707 at 850 MHz). The buffer trace of
the 950 MHz top was not run on this layout. ``runs/signoff.csv`` holds the rows that the run wrote
with ``--record``; those of the 850 MHz grade did not change.

First release run (commit f635c05)
----------------------------------

The first run gave::

   SIGNOFF PASS sched_tile: 26 passed
   SIGNOFF PASS sched_top: 29 passed
   SIGNOFF PASS sched_tile-950: 26 passed
   SIGNOFF FAIL sched_top-950 (not signed off): 28 passed; failed: goals

and ``make GRADE=950 signoff`` ended with three steps failed (the top's sign-off run,
``check-clamps`` and ``check-clamps-final-fault``) in 81 minutes; ``make signoff`` for 850 MHz
passed in 83 minutes with release 1.2's DEFs.


Failures
~~~~~~~~

The top's sign-off run failed one goal::

   FAIL  goals        5 of 6 items passed, 0 s
           fail die_area_um2: 80286 (at most 80000)

The tile's core is sized from its synthesized cell area. The grade's netlist is 6.9 um2 larger
(3,156.6 against 3,149.7 um2), which rounded the core up from 301 to 302 rows, each tile 0.27 um
wider and taller, and the top's die from 79,853 to 80,286 um2. Commit b94a8a9 adds the setting
``core_rows``, and the grade now keeps the 850 MHz tile's 301 rows (52.0% at the floorplan).

The clamp check failed on the synthesized and on the final top::

   check_clamps: FAIL the clamps take 2 different enables: _04356_ (296 clamps), _04357_ (48 clamps)
   check_clamps: enable source DFFHQNx1_ASAP7_75t_SL u_config.isolate_eff$_SDFF_PP1_
   check_clamps: enable source port scan_mode

Synthesis at 1,052 ps built the clamps' enable twice, from the same isolation register and
``scan_mode``, to drive the 344 clamps faster. All 344 outputs of tiles 4-7 are clamped, and both
enables come from always-on logic alone, but the check requires a single enable net, so the
step failed. The check now follows the enable back through pairs of inverters, which is how
synthesis shares out its load (record "950 MHz grade", section After the first release run).

What passed
~~~~~~~~~~~

Everything else of the 950 MHz grade passed in the same run:

====================  ================================================================
Check                 950 MHz figures
====================  ================================================================
tile sign-off         PASS, setup +14.5 ps at SS, hold +5.5 ps at FF, 8.761 mW,
                      drop 0.35% on VDD, 26,249 cells, 11.7% SLVT
top sign-off          every check but goals: setup +18.2 ps at SS, hold +6.5 ps at FF
                      in all three modes, 100.18 mW on the workload, drop 1.52% on
                      VDD and 0.65% on VDD_V, 39,948 cells of its own, 23.7% SLVT,
                      mutants 29 of 30 and 19 of 20 control
flat timing           every group in all three modes: setup +11.6 ps at SS, hold
                      +5.6 ps at FF, loops +166.5 ps east and +119.4 ps west, skew
                      58.8 ps across the block, 66.9 and 66.0 ps within a half
                      against 89, port registers 20.1 ps from their mean
``ir-report``         2.34% on VDD and 1.25% on VDD_V at 1.25 times the workload's
                      power against 3%
hand-off              every view written; the handed-off top timed from its own files
                      at SS: setup +18.2 ps, hold +19.9 ps
other own checks      power-down on the RTL and both final netlists, reset-x, scan
                      flush of 20 chains, probe, equivalence of both final netlists
====================  ================================================================

The top's own power at 950 MHz is 100.18 mW less 8 times 8.761 mW, 30.09 mW (23.20 mW at
850 MHz). ``runs/signoff.csv`` holds the rows that the run wrote with ``--record`` for all four
configurations; the second run replaced those of the 950 MHz grade.
