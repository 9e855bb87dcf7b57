Tile sign-off at 32 entries
===========================

Two full sign-off runs were made on the routed tile with
``signoff run signoff/sched_tile.toml -j 8 --out build/signoff/sched_tile``.
The first judged the layout of the run "Tile routed at 32 entries". The second
judged the layout of commit "Double the tile's rails on M2", which adds port
buffers and the denser grid.

First run
---------

The first run was stopped after 70 minutes, while the timing audit of the three
modes had traced about half of the ports a second time, so that the second run
could start on the mended layout. Its checks up to then gave four failing
classes::

   FAIL  electrical   fail port_buffers: 20 ports meet logic with no buffer or pad between: bus_tag[5], cpl_tag[6], ...
   FAIL  gatesim      0 of 20 items passed: sched_credits.sv:114: Assertion failed in sched_tb.dut.u_credits.check[2]
   FAIL  drc          fail rule/V1.S.3: 31 of 'Min. corner-to-corner spacing between two V1 instances, both without a 5 nm M2 end-cap'
   FAIL  ir           fail drop/VDD: 0.575 % (at most 0.4), 4.02 mV at rebuffer624 (77.058, 49.41)
                      fail drop/VSS: 0.53757 % (at most 0.4), 3.76 mV at _23424_ (33.318, 51.84)

Slack passed in every mode at every corner (45 items). The clocks, sdc,
constrained, exceptions and record checks were not reached.

Causes and fixes
----------------

``port_buffers``: the flow put no buffer on the ports, and sign-off asks for
one at every port that switches. The resize stage now runs ``buffer_ports`` on
inputs and outputs before repair.

``drc``: every V1.S.3 marker lay on a rail under an M5 strap (x = 2.6, 9.3,
15.8 um and so on, 6.48 um apart), where the grid dropped a via stack from M1
to M5 whose V1 had no M2 end cap, next to a V1 of the router. The grid now has
rails on M2 as well, joined to M1 along the rows and to M5 at the straps.

``ir``: every cell was fed over its M1 rail alone, up to 3.24 um from the
nearest strap. The M2 rails lower the rails' resistance, and the straps now
stand 5.4 um apart, so that no cell is more than 2.7 um from one.

``gatesim``: the netlists were not at fault. The RTL's own assertions fired at
the first clock edge from random register states, before the synchronized reset
reached them, and the RTL bench failed alike when it was run with random
states (``+verilator+rand+reset+2``, at ``sched_tile.sv`` line 189). The
assertions were moved into bound checkers of the project's own runs before the
second run.

Second run
----------

=============  ============================  ================================
Check          First run                     Second run
=============  ============================  ================================
electrical     20 ports without a buffer     1 port (``far_cancel[0]``)
gatesim        0 of 20 passed                20 of 20 passed
drc            31 V1.S.3 markers             passed
ir, VDD        0.575% (4.02 mV)              0.30% (2.07 mV)
ir, VSS        0.538% (3.76 mV)              0.29% (2.04 mV)
slack          45 of 45 passed               45 of 45 passed
=============  ============================  ================================

The one port left, ``far_cancel[0]``, had its buffer taken out by setup repair
at global routing, which rebuffered the port's net into four buffers and four
gates. The record "Tile port buffer change" puts it back.

The second run ended in a failure, with 21 checks passed::

   ERROR sdc          error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR exceptions   (the same time-out)
   ERROR clocks       (the same time-out)
   ERROR constrained  (the same time-out)
   ERROR record       error run: runs/signoff.csv has no row for sched_tile: run once with --record, and commit it
   figures: synth_cells=21365 die_area_um2=6960.6 core_area_um2=6604.8 cell_area_um2=3884 wire_length_um=2.2142e+05
            power_mw=7.8497 period_ns=1.176 setup_slack_ns=0.042463 hold_slack_ns=0.006399
   SIGNOFF FAIL sched_tile (not signed off): 21 passed; failed: clocks, electrical, sdc, constrained, exceptions, record

These four checks share one audit session for each mode at the slow corner,
which traces the paths of every port (371 of them) before and after the
exceptions are taken away. In the first run that audit took about 45 minutes
for the first pass, and in the second run the three sessions had reached 61
or 62 ports of the second pass when they were stopped at 60 minutes. The
second pass traced about three ports a minute in each session, against eight in
the first. The checks behind the audit were not
judged in either run, so they stand in ``signoff/pending``, with the record
check that needs a full run to write its row. The timing sessions themselves
passed: setup +42.5 ps at the slow corner and hold +6.4 ps at the fast corner
in every mode.

Not run: a third full run on the changed layout, and any run with a longer
time-out for the audit.

Timing run with a longer time-out
---------------------------------

The checks that the full runs left unjudged were run again on the layout of
the port-buffer change, alone and with three times the tools' time-outs
(``patience = 3``), as
``signoff run signoff/sched_tile.toml --only slack,clocks,sdc,constrained,exceptions,electrical --record``.
The timing audit of each mode took about 84 minutes and every check passed.
The only failures printed were the pending rows that no longer had anything
under them, which were then removed::

   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 on the design (the row left in the list failed)
   PASS  exceptions   3 of 3 on the design
   PASS  constrained  26 of 26 on the design
   PASS  clocks       15 of 15 on the design
   PASS  sdc          29 of 29 on the design
   figures: period_ns=1.176 setup_slack_ns=0.042463 hold_slack_ns=0.006399 timed_endpoints=23367

``runs/signoff.csv`` holds the six figures that this run recorded. Every check
of the tile has now passed on its current layout, but in two runs, so the tile
is not signed off until one whole run gives SIGNOFF PASS.

Whole run 3
-----------

The whole sign-off was run once more on the same layout, after the scoreboard's
change at commit a20af83, which the tile's testbench runs, as
``signoff run signoff/sched_tile.toml -j 6 --out build/signoff/sched_tile``. It
took 2 hours 51 minutes, the timing audit of the shift mode alone about 70
minutes after the others, and every check passed but one::

   PASS  slack        45 of 45 items passed, 1520 s
   PASS  ir           2 of 2 items passed, 2086 s
   PASS  drc          3 of 3 items passed, 2251 s
   PASS  mutants      2 of 2 items passed, 2279 s
   PASS  sdc          29 of 29 items passed, 10276 s
   FAIL  record       7 of 8 items passed, 0 s
           fail listed: 11 figures are not in runs/signoff.csv (--record writes them)
   SIGNOFF FAIL sched_tile (not signed off): 26 passed; failed: record

The record check holds a whole run's main figures to ``runs/signoff.csv``,
which had only the six figures of the timing run above, because that run was
made with ``--only``. The missing eleven (the testbench figures, cell count,
areas, wire length and power) were then recorded by
``signoff run signoff/sched_tile.toml --only bench,size,placement,routing,power --record``,
which wrote them with the same values. The tile is still not signed off: it
needs a whole run that gives SIGNOFF PASS, which was not started in this
session. Its figures: setup +42.5 ps at SS, hold +6.4 ps at FF, static drop
0.30% of VDD, 7.85 mW at the workload, no DRC marker beyond the kit's stock
rules.

Whole run 4
-----------

At commit fde4340, on the same tile layout and the RTL of commit a20af83, the
whole sign-off ran as
``signoff run signoff/sched_tile.toml -j 6 --record`` from 03:22 to 06:13,
2 hours 51 minutes, the timing audit of the three modes the last 2 hours::

   PASS  slack        45 of 45 items passed, 865 s
   PASS  bench        13 of 13 items passed, 1196 s
   PASS  drc          3 of 3 items passed, 2497 s
   PASS  mutants      2 of 2 items passed, 2583 s
   PASS  sdc          29 of 29 items passed, 10049 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sched_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The tile is signed off at that commit: setup +42.5 ps at SS and hold +6.4 ps at
FF in all three modes, static drop 0.30% of VDD, 7.85 mW at the workload, and no
DRC marker beyond the kit's stock rules. The recorded figures equal those
already in ``runs/signoff.csv``.

The tile is tested where it stands, by the top's testbench, so its run takes
the top's RTL among its inputs. The write lane (record "Dispatch stage")
changed the top's RTL after this run, and the top's levels check now reads it
as stale, although the tile's own RTL and layout did not change::

   fail sched_tile: build/signoff/sched_tile/report.json says PASS, but changed since:
        rtl/sched_scoreboard.sv, rtl/sched_dispatch.sv, rtl/sched_steer.sv, ...

A whole run of the tile on the frozen RTL of the write lane is owed before the
top's levels check can pass.

Whole run 5
-----------

At commit d3a9843, on the same tile layout and the frozen RTL of commit 8a79814
(with the write lane), the whole sign-off ran as
``signoff run signoff/sched_tile.toml -j 6 --record`` from 08:52 to 10:58,
2 hours 6 minutes, beside layout runs of the top. An earlier start of the same
run at commit 422d4c5 ended unfinished with its working session::

   PASS  bench        13 of 13 items passed, 926 s
   PASS  slack        45 of 45 items passed, 980 s
   PASS  ir           2 of 2 items passed, 1033 s
   PASS  drc          3 of 3 items passed, 1304 s
   PASS  mutants      2 of 2 items passed, 1316 s
   PASS  sdc          29 of 29 items passed, 7400 s
   SIGNOFF PASS sched_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup is +42.5 ps at SS and hold +6.4 ps at FF in all three modes, as in run 4.
The static drop is 0.30% of VDD, the power 7.857 mW at the workload, coverage
100% of lines and branches, and 30 of 30 and 20 of 20 mutants are caught. Two
recorded figures changed from run 4 in ``runs/signoff.csv``: dispatch to issue
is 6 cycles with the write lane (5 before), and the power 7.857 mW (7.850). The
top's levels check reads this run.
