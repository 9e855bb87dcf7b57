Release 1.1
===========

Release 1.1 is commit 04713a4. It was built by one ``make signoff`` in a
fresh clone of that commit placed beside the working checkout, so that the
lock check could compare the project's limits with the specification's, in a
plain ``build/`` folder with nothing in it, on 15 cores and 47 GB. The run
started at 22:37 and ended after 93 minutes with no step failed. Both levels
were laid out again from the RTL: the tile came out as in release 1.0 (its
figures in ``runs/signoff.csv`` are unchanged), and the top as run O8 of the
record "Top strip grid", whose final DEF, built in the working checkout at
commit 9f38320, it equals byte for byte. The top's ECO stage again added 47
cells with 26 repeaters. ``runs/signoff.csv`` is the file that the run wrote
with ``--record``.

Wall time
---------

=======================================================  =============  ========
Step                                                     Ends after     Takes
=======================================================  =============  ========
tile from the RTL to GDS and its three timing views      2 min          2 min
top from the RTL to GDS and its views, beside the next   7 min          6 min
tile's whole sign-off run, ``-j 6 --record``             53 min         51 min
top's whole sign-off run, ``-j 6 --record``              84 min         31 min
project's own checks, equivalence proofs included        88 min         4 min
``make handoff`` with its check                          93 min         5 min
=======================================================  =============  ========

The times come from the run's log and the times of the files it wrote. They
are about 2.5 times shorter than release 1.0's 232 minutes on a machine of
the same kind and size; the runs were not profiled, so the cause is not known,
and the README keeps release 1.0's figure as the slower case to plan for.

Sign-off
--------

The verdict lines::

   SIGNOFF PASS sched_tile: 26 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, goals, faults, record
   SIGNOFF PASS sched_top: 29 passed; not applicable: frozen, antenna, rebuilt,
      faults, record

=============  ===========================================  ===============================================
Check          Tile                                         Top
=============  ===========================================  ===============================================
lock           3 of 3                                       3 of 3
bench          13 of 13                                     14 of 14, every figure met
coverage       100% of lines, 100% of branches              100% of lines, 98.9% of branches
mutants        30 of 30, 20 of 20 control                   29 of 30, 19 of 20 control
equiv, rtl     5 of 5, 5 of 5                               6 of 6, 6 of 6
crossings      4 of 4                                       5 of 5
slack          45 of 45, +42.5 ps SS setup, +6.4 ps FF      54 of 54, +14.4 ps SS setup, +19.8 ps FF hold
               hold
electrical     19 of 19, worst slew 0.042 ns                19 of 19, worst slew 0.274 ns against 0.32
power          7.857 mW at the workload                     89.9 mW at the workload, each tile at its own
                                                            run's 7.857 mW
ir             VDD 0.30%, VSS 0.30% against 0.4%            VDD 1.42%, VDD_V 0.58%, VSS 1.08% against 2.0%
routing, lvs   pass                                         pass
drc            36 of 81 windows, 19,872 stock markers       168 of 836 windows, 148,123 stock markers
               not judged                                   not judged
clocks, sdc    15 of 15, 29 of 29                           15 of 15, 30 of 30
levels         not applicable                               the tile's report says PASS
goals          not applicable                               6 of 6, die area 79,853 um2 against 80,000
=============  ===========================================  ===============================================

Placement, size, design, structure, grid, macros, gatesim, parasitics,
corners, constrained and exceptions passed at both levels. The two surviving
mutants of the top are those of the earlier runs, the vector-domain reset term
of tile 4 at its gate and at ``scan_mode``'s term.

Against release 1.0, the top's die fell from 81,872 to 79,853 um2, its cell
area rose from 6,206 to 6,273 um2 and its wire from 757,690 to 766,675 um.
Setup at SS fell from +20.4 to +14.4 ps (worst path ``u_tile_2/bus_cancel``
to ``u_tile_4/wr_ready[1]``) and hold at FF rose from +14.9 to +19.8 ps. The
drop on ``VDD`` rose from 0.95% to 1.42%, at the point that the record "Top
strip grid" gives, in the north strip over the west half, which no ``VDD``
bump covers since four rows of pads fit on the lower die; ``VDD_V`` fell from
0.99% to 0.58%.

Own checks
----------

Each ran as a step of the same ``make signoff``, on the layouts above.

============================  ======  ========================================================
Check                         Result  Figures
============================  ======  ========================================================
``check-scripts``             pass    every script passes its good case and fails its bad ones
``check-clamps``              pass    344 of 344 outputs of tiles 4-7 clamped, synthesized top
``check-clamps-final-fault``  pass    344 of 344 on the final top, and fails with one bypassed
``power-down``                pass    RTL, no unknown on an always-on flop or output
``power-down-netlist``        pass    both final netlists, 15,472 vector state elements
                                      forced, first operation sent in the first cycle that
                                      the ports accept (cycle 604) and issued at cycle 614
``reset-x``                   pass    no unknown control output after reset
``scan-shift``                pass    20 chains flushed through the routed netlists
``probe``                     pass    cancel bound 4 cycles in six bench runs
``flat-timing``               pass    every group in all three modes, setup +16.2 ps at SS,
                                      hold +6.4 ps at FF inside the tiles, loops +232.7 ps
                                      east and +209.2 ps west, skew 56.2 ps across the block,
                                      69.6 and 68.7 ps within a half against 79, port
                                      registers 11.5 ps from the mean
``ir-report``                 pass    2.15% on VDD and 1.10% on VDD_V at 1.25 times the
                                      workload's power against 3%
``equivalence-final``         pass    both final netlists proved equal to their RTL, in 5 s
                                      and 6 s, the top's with its tiles boxed
``handoff``                   pass    every view written, the handed-off top timed at SS from
                                      those files alone: setup +14.4 ps, hold +44.9 ps
============================  ======  ========================================================

After the run, more checks ran in the same clone. ``make power-down-mutants``
killed both surviving mutants in 1 minute, since each leaves a vector tile's
issue valid unknown after the rail comes back. ``scripts/check_vt_share.py``
on both final DEFs gave 2,744 SLVT cells of 26,418 in the tile (10.4%) and
6,339 of 45,570 in the top (13.9%), against the specification's 32%.

Outside the run
---------------

- ``make ci`` is not part of ``make signoff``. A fresh clone of the same commit
  ran ``.ci/run`` with an empty HOME: 12 steps passed and none failed, in 471 s.
- The bad-input cases are not steps of ``make signoff``. They ran after it in
  the same clone: the equivalence proof of both final netlists with one gate
  changed failed as it should (``u_tile_5.wr_ready[0]`` in the top in 15 s,
  ``bus_cancel`` in the tile in 8 s), ``make handoff-check-bad`` saw its check
  fail on every bad copy, and ``make handoff-sdc-bad`` saw the constraint check
  fail on the copy with its reference pin moved.
- Dynamic IR drop, the package and the bumps themselves are not analysed, as
  in release 1.0.
