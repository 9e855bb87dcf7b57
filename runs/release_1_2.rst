Release 1.2
===========

Release 1.2 is commit 4ac15fe. It was built by one ``make signoff`` in a
fresh clone of that commit placed beside the working checkout, so that the
lock check could compare the project's limits with the specification's, in a
plain ``build/`` folder with nothing in it, on 15 cores and 47 GB. The run
started at 04:16 and ended after 98 minutes with no step failed. Both levels
were laid out again from the RTL. The tile's final DEF equals release 1.1's
byte for byte, and the top's equals run R80 of the record "Top power and
area", built in the working checkout at commit 28c2ba0 with the settings that
became the top's own at commit 0974faf. The top's recovery stage again ended
with 37,649 cells at global route and its ECO stage added 58 cells.
``runs/signoff.csv`` is the file that the run wrote with ``--record``.

Against release 1.1 only the top's flow changed: hold is repaired only where it
misses a margin of 5 ps, and the recovery stage removes buffers and gives
cells a smaller drive where the slack allows. The RTL, the constraints, the
tile and the top's floorplan, grid and clock tree are those of release 1.1.

Wall time
---------

=======================================================  =============  ========
Step                                                     Ends after     Takes
=======================================================  =============  ========
tile from the RTL to GDS and its three timing views      2 min          2 min
top from the RTL to GDS and its views, beside the next   22 min         20 min
tile's whole sign-off run, ``-j 6 --record``             52 min         50 min
top's whole sign-off run, ``-j 6 --record``              87 min         35 min
project's own checks, equivalence proofs included        92 min         5 min
``make handoff`` with its check                          98 min         6 min
=======================================================  =============  ========

The top's layout took 14 minutes longer than in release 1.1, 11 of them in the
recovery stage. The times come from the run's log and the times of the files
it wrote.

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
slack          45 of 45, +42.5 ps SS setup, +6.4 ps FF      54 of 54, +58.9 ps SS setup, +4.7 ps FF hold
               hold
electrical     19 of 19, worst slew 0.042 ns                19 of 19, worst slew 0.299 ns against 0.32
power          7.857 mW at the workload                     86.1 mW at the workload, each tile at its own
                                                            run's 7.857 mW
ir             VDD 0.30%, VSS 0.30% against 0.4%            VDD 1.28%, VDD_V 0.58%, VSS 1.07% against 2.0%
routing, lvs   pass                                         pass
drc            36 of 81 windows, 19,872 stock markers       168 of 836 windows, 147,331 stock markers
               not judged                                   not judged
clocks, sdc    15 of 15, 29 of 29                           15 of 15, 30 of 30
levels         not applicable                               the tile's report says PASS
goals          not applicable                               6 of 6, die area 79,853 um2 against 80,000
=============  ===========================================  ===============================================

Placement, size, design, structure, crossings, grid, macros, gatesim,
parasitics, corners, constrained and exceptions passed at both levels. The two
surviving mutants of the top are those of the earlier releases, the
vector-domain reset term of tile 4 at its gate and at ``scan_mode``'s term.

The top's own power is the top's figure less its eight tiles: 86.056 mW less
8 times 7.857 mW, 23.20 mW, as run R80's own power run gave. Against release
1.1 the top's setup at SS rose from +14.4 to +58.9 ps (worst path
``cpl_tag[13]`` to ``u_broadcast.half_completion_tag[13]``) and its hold at FF
fell from +19.8 to +4.7 ps (``u_issue_out.iss_op[285]`` to the scan input of
``iss_op[283]``), since the repair no longer pads the ends that meet the
margin. Its cell area fell from 6,273 to 5,064 um2, its wire from 766,675 to
753,091 um, and the drop on ``VDD`` from 1.42% to 1.28%.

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
                                      the ports accept (cycle 604)
``reset-x``                   pass    no unknown control output after reset
``scan-shift``                pass    20 chains flushed through the routed netlists
``probe``                     pass    cancel bound 4 cycles in six bench runs
``flat-timing``               pass    every group in all three modes, setup +51.7 ps at SS,
                                      hold +4.8 ps at FF, loops +226.9 ps east and
                                      +186.1 ps west, skew 62.3 ps across the block, 70.2
                                      and 70.4 ps within a half against 79, port registers
                                      17.9 ps from the mean
``ir-report``                 pass    1.97% on VDD and 1.10% on VDD_V at 1.25 times the
                                      workload's power against 3%
``equivalence-final``         pass    both final netlists proved equal to their RTL, in 5 s
                                      and 7 s, the top's with its tiles boxed
``handoff``                   pass    every view written, the handed-off top timed at SS from
                                      those files alone: setup +58.9 ps, hold +20.4 ps
============================  ======  ========================================================

Targets of the job
------------------

====================================  ==============  ==============  ===============
Figure                                Target          Release 1.1     Release 1.2
====================================  ==============  ==============  ===============
top's own cells in its final layout   at most 38,000  45,570          37,707
top's own power on the workload       at most 24.0    27.1 mW         23.20 mW
====================================  ==============  ==============  ===============

The targets are the job's own and are not sign-off limits. The cells come from
``scripts/cell_count.py`` on the release run's final DEF, the tiles aside.
``scripts/check_vt_share.py`` on both final DEFs gave 2,744 SLVT cells of
26,418 in the tile (10.4%) and 5,964 of 37,707 in the top (15.8%), against the
specification's 32%; the top's share rose from 13.9%, since the recovery
gives smaller drives within each cell's threshold voltage and removes more
RVT buffers than SLVT cells. The figures that moved are those above and, from
release 1.1's own checks, flat hold at FF (+6.4 to +4.8 ps), the skews within
a half at SS (69.6 and 68.7 to 70.2 and 70.4 ps), the port registers' gap
(11.5 to 17.9 ps) and the drop at 1.25 times the power on ``VDD`` (2.15 to
1.97%); each stays within its limit.

After the run
-------------

These ran after the release run in the same clone, on its layouts and its
sign-off outputs:

- ``make power-down-mutants`` killed both surviving mutants in 79 s, since each
  leaves a vector tile's issue valid unknown after the rail comes back.
- The equivalence proofs with one gate changed failed as they should
  (``u_tile_5.wr_ready[0]`` in the top, and the tile's), and
  ``make handoff-check-bad`` and ``make handoff-sdc-bad`` saw their checks fail
  on every bad copy.
- ``make sched_top-buffer-trace`` passed with 17,235 buffers, inverters and
  delay cells and 14.3 mW in them, the figures of run R80, and
  ``make sched_top-buffer-trace-bad`` saw it fail.
- ``make sched_top-input-spread`` gave the figures of R80: at FF the dispatch
  registers' latest late arrival 56.5 ps after the reference's early one,
  49.9 ps of it at the reference itself, and the port registers 19.6 ps from
  their mean. Its bad case is not at commit 4ac15fe; it ran in the working
  checkout on R80's layout, which is the same, and failed as it should.
- ``make sched_top-broadcast-estimate`` on the release layout with the top's
  sign-off outputs: the 432 word bits of the dispatch register drive 1,638
  buffers and inverters and switch 10.2 pF/ns, 2.51 mW in wire and pins and
  0.52 mW inside their buffers, against 2,050 cells and 3.97 mW in run T2.
  ``make sched_top-broadcast-estimate-bad`` saw it fail.

Outside the run
---------------

- ``make ci`` is not part of ``make signoff``. A fresh clone of commit cbcbfa6,
  which has the flow of the release and later records, ran ``.ci/run`` with an
  empty HOME: 12 steps passed and none failed, in 506 s, and so did commit
  1508033, in 531 s.
- Dynamic IR drop, the package and the bumps themselves are not analysed, as
  in the earlier releases.
