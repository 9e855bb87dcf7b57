Release 1.3 run
===============

The release run of the 950 MHz grade was made from commit f635c05, in a fresh clone placed beside
the working checkout, in a plain ``build/`` folder with nothing in it, on 15 cores and 47 GB. The
RTL is unchanged, but the constraints, the make files and ``flow/lib/common.tcl`` changed for the
grade, so the clone ran ``make signoff`` for the 850 MHz grade first and then
``make GRADE=950 signoff``. The 850 MHz grade passed. The 950 MHz grade did not, so release 1.2
stays the released design.

Verdicts
--------

The verdict lines, from ``build/logs`` and ``build/grade_950/logs`` of the clone::

   SIGNOFF PASS sched_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
      goals, faults, record
   SIGNOFF PASS sched_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sched_tile-950: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
      levels, goals, faults, record
   SIGNOFF FAIL sched_top-950 (not signed off): 28 passed; failed: goals; not applicable: frozen,
      antenna, rebuilt, faults, record

======================  ========  ========================================  =====
Step                    Grade     Result                                    Time
======================  ========  ========================================  =====
``make signoff``        850 MHz   0 steps failed                            83 min
``make GRADE=950 ...``  950 MHz   3 steps failed: the top's sign-off run,   81 min
                                  ``check-clamps``, ``check-clamps-final-
                                  fault``
======================  ========  ========================================  =====

The 850 MHz grade's final DEFs equal release 1.2's byte for byte (tile ``459ba150``, top
``248ad498`` by md5), and its sign-off figures are release 1.2's: top setup +58.9 ps at SS, hold
+4.7 ps at FF, 86.06 mW on the workload. The 950 MHz grade's final DEFs equal run M's of the
record "950 MHz grade" byte for byte.

Failures of the 950 MHz grade
-----------------------------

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
step failed. Neither the check nor the synthesis was changed in this session. Either a kept
enable gate in the RTL's clamp wrapper or a check that accepts copies of one enable function is
the next step, and the check must then still fail on its bad cases.

What passed
-----------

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
configurations, those of ``sched_top-950`` from the failed run.

Not done
--------

The commit with the die-area fix was laid out again but not signed off whole, so no release run of
the 950 MHz grade has passed yet. The clamp check's failure is open. ``make power-down-mutants`` was
not run on the 950 MHz grade.
