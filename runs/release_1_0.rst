Release 1.0
===========

Release 1.0 is commit ddd1a03. It was built by one ``make signoff`` in a fresh
clone of that commit, in a plain ``build/`` folder with nothing in it, on 15
cores and 47 GB. The run started at 12:37 and ended after 232 minutes with no
step failed. Both levels were laid out again from the RTL and came out as the
tile's run 5 and the top's run K (record "Top closure"): every figure that
sign-off records in ``runs/signoff.csv`` (cell area, wire length, power and
slacks among them) came out the same, so the file was left unchanged, and the
top's ECO stage again added 46 cells with 26 repeaters. The earlier layouts
were no longer on disk, so the files were not compared byte for byte.

Wall time
---------

=======================================================  =============  ========
Step                                                     Ends after     Takes
=======================================================  =============  ========
tile from the RTL to GDS and its three timing views      about 6 min    6 min
top from the RTL to GDS and its views, beside the next   18 min         12 min
tile's whole sign-off run, ``-j 6 --record``             132 min        127 min
top's whole sign-off run, ``-j 6 --record``              210 min        78 min
project's own checks, equivalence proofs included        220 min        10 min
``make handoff`` with its check                          232 min        12 min
=======================================================  =============  ========

The tile's run spends 106 of its 127 minutes in the timing audit of its three
modes (clocks, sdc, constrained and exceptions), and the top's run 33 minutes
in the DRC deck after every other check had ended. The whole run fits inside a
working day with about four hours to spare. The layout steps were about four
times as fast as on the earlier machine, which had given 40 minutes for the
tile alone, so plan for up to 5 hours on slower cores.

Sign-off
--------

The verdict lines::

   SIGNOFF PASS sched_tile: 25 passed; not applicable: lock, frozen, macros,
      antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN sched_top (not signed off): 27 passed; open: goals; not
      applicable: lock, frozen, antenna, rebuilt, faults, record

=============  ===========================================  ===============================================
Check          Tile                                         Top
=============  ===========================================  ===============================================
lock           not applicable in the clone, see below       not applicable in the clone, see below
bench          13 of 13                                     14 of 14, every figure met
coverage       100% of lines, 100% of branches              100% of lines, 98.9% of branches
mutants        30 of 30, 20 of 20 control                   29 of 30, 19 of 20 control
equiv, rtl     5 of 5, 5 of 5                               6 of 6, 6 of 6
crossings      4 of 4                                       5 of 5
slack          45 of 45, +42.5 ps SS setup, +6.4 ps FF      54 of 54, +20.4 ps SS setup, +14.9 ps FF hold
               hold
electrical     19 of 19, worst slew 0.042 ns                19 of 19, worst slew 0.265 ns against 0.32
power          7.857 mW at the workload                     89.6 mW at the workload
ir             VDD 0.30%, VSS 0.30% against 0.4%            VDD 0.95%, VDD_V 0.99%, VSS 0.88% against 2.0%
routing, lvs   pass                                         pass
drc            36 of 81 windows, 19,872 stock markers       168 of 836 windows, 190,339 stock markers
               not judged                                   not judged
clocks, sdc    15 of 15, 29 of 29                           15 of 15, 30 of 30
levels         not applicable                               the tile's report says PASS
goals          not applicable                               5 of 6, die area 81,872 um2 against 80,000
=============  ===========================================  ===============================================

Placement, size, design, structure, grid, macros, gatesim, parasitics,
corners, constrained and exceptions passed at both levels. The two surviving
mutants of the top are those of the earlier runs, the vector-domain reset term
of tile 4 at its gate and at ``scan_mode``'s term.

The lock check compares ``signoff/`` with the specification's locked limits,
which the clone outside the working folder does not see, so it was not
applicable there. The same limits were compared in the working checkout at the
same commit, with ``signoff run signoff/sched_tile.toml --only lock`` and the
same for the top, and both passed (2 of 2).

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
``flat-timing``               pass    every group in all three modes, setup +12.6 ps at SS,
                                      hold +6.4 ps at FF inside the tiles, loops +219.0 ps east and +187.0 ps west, skew
                                      50.4 ps across the block, 70.2 and 71.6 ps within a
                                      half against 79, port registers 27.2 ps from the mean
``ir-report``                 pass    1.56% on VDD and 1.62% on VDD_V at 1.25 times the
                                      workload's power against 3%
``equivalence-final``         pass    both final netlists proved equal to their RTL, in 9 s
                                      and 11 s, the top's with its tiles boxed
``handoff``                   pass    every view written, the handed-off top timed at SS from
                                      those files alone: setup +20.4 ps, hold +40.7 ps
============================  ======  ========================================================

After the run, two more checks ran in the same clone. ``make
power-down-mutants`` killed both surviving mutants in 2 minutes, since each
leaves a vector tile's state or an issue valid unknown after the rail comes
back. ``scripts/check_vt_share.py`` on both final DEFs gave 2,744 SLVT cells of
26,418 in the tile (10.4%) and 7,159 of 45,107 in the top (15.9%), against the
specification's 32%.

Outside the run
---------------

- The die-area goal stays open. Five floorplans within it failed (records "Top
  outline" and "Top closure"), and none was tried in this run.
- ``make ci`` is not part of ``make signoff``. A fresh clone of the same commit
  ran ``.ci/run`` with an empty HOME: 12 steps passed and none failed, in 948 s.
- The bad-input cases are not steps of ``make signoff``. They ran after it in
  the same clone: the equivalence proof of both final netlists with one gate
  changed failed as it should (``u_tile_3.wr_ready[1]`` in the top in 27 s,
  ``bus_cancel`` in the tile in 15 s), and ``make handoff-check-bad`` and
  ``make handoff-sdc-bad`` saw their checks fail on every bad copy.
