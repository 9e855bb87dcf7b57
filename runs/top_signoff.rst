Top sign-off
============

The first whole sign-off of the routed top of the record "Top routed" was run
at commit 042dca5, as
``signoff run signoff/sched_top.toml -j 8 --record --out build/signoff/sched_top``,
with the tile as a hardened block by its LEF, GDS and the timing views of each
corner. An earlier start of the same run was stopped after its structure check,
which reported bit 79 of slots 0 to 4 as five unread inputs; those now stand
under ``[[allow]]`` with their reason.

Verdicts
--------

=============  =======  ==========================================================
Check          Verdict  Items and figures
=============  =======  ==========================================================
lock           pass     2 of 2
size, design   pass     2 of 2, 14 of 14
structure      pass     7 of 7
equiv          pass     6 of 6
grid           pass     9 of 9
rtl            pass     6 of 6
bench          pass     14 of 14, every figure met
placement      pass     4 of 4
coverage       pass     3 of 3
macros         pass     7 of 7
crossings      pass     5 of 5
gatesim        pass     20 of 20
parasitics     pass     3 of 3
electrical     open     9 of 19
slack          open     52 of 54, setup -249.8 ps at SS
corners        pass     14 of 14
routing        pass     6 of 6
power          pass     3 of 3
lvs            pass     7 of 7
ir             pass     3 of 3
clocks         pass     15 of 15
sdc            fail     30 of 31, only its stale pending row
constrained    fail     26 of 27, only its stale pending row
exceptions     fail     3 of 4, only its stale pending row
mutants        pass     2 of 2, 28 of 30 and 19 of 20 caught
drc            pass     3 of 3, 168 of the die's 836 windows, no marker judged
levels         fail     0 of 1, the tile's run says FAIL
goals          pass     5 of 5, every testbench figure within its bound
record         n/a      18 figures written to ``runs/signoff.csv``
=============  =======  ==========================================================

The verdict line::

   SIGNOFF FAIL sched_top (not signed off): 23 passed; failed: sdc, constrained, exceptions, levels;
   open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The run took 85 minutes, 70 of them in the DRC deck, whose 168 windows left
181,147 markers in 15 rules that stock blocks break too, which are not judged.

Sdc, constrained and exceptions passed every item of the design. Each failed
only on its row in ``signoff/pending``, which had been written while the top
had no routed layout, and which sign-off asks to remove once nothing fails
under it. Those rows are gone.

Setup and limits
----------------

The two items of slack that fail are setup in the functional modes at SS, the
dispatch stage's paths into the tiles' write ports::

   fail setup/func/SS: -0.24977 ns (at least 0), u_broadcast.completion_tag[17]$_DFF_P_/QN to u_tile_7/wr_ready[3];
        787 of 5670 endpoints miss, by 49.94 ns in all

Electrical fails on slew and on port buffers. At SS 21 pins are over the 320 ps
limit, the worst the net of ``scan_mode`` that feeds the clock mux and the
clamp enable (1.618 ns at ``_19029_/A``), then the tiles' scan outputs on their
way to the east edge. Ten ports meet logic with no buffer between: ``clk``,
``scan_clk`` and ``scan_out[8]`` to ``scan_out[15]``. Both come from the global
route stage, whose design repair was taken back (record "Top routed"), so the
repair of ports under case analysis never reached the routed top.

Levels, drop and figures
------------------------

Levels fails because the tile's whole run 3 says FAIL, on its record check
alone (record "Tile sign-off"). The static drop at the workload's power (79.4 mW
for the block) is 1.62% on VDD, 0.66% on VDD_V and 1.81% on VSS, within the
top's 2.0%. ``make ir-report`` adds the tile's 0.30% and scales by 1.25, which
gives 2.39% on VDD and 1.20% on VDD_V against 3%. Setup is -249.8 ps at SS and
hold +0.6 ps at FF. Coverage is 100% of lines and 98.9% of branches.

Mutants
-------

The three survivors are those of earlier runs: the vector-domain reset term of
tile 4, both at its gate and at ``scan_mode``'s term, and one bit of tile 5's
age matrix under the lowest-entry policy. They are listed in the test plan.

Whole run 2
-----------

The top of run H of the record "Dispatch stage", with the write lane, was signed
off whole at commit a744840, as
``signoff run signoff/sched_top.toml -j 8 --record``, from 07:06 for 72 minutes,
beside the project's own checks and the flat timing.

=============  =======  ==========================================================
Check          Verdict  Items and figures
=============  =======  ==========================================================
lock           pass     2 of 2
size, design   pass     2 of 2, 14 of 14
structure      pass     7 of 7
bench          pass     14 of 14, every figure met, dispatch to issue 6 cycles
crossings      pass     5 of 5
equiv          pass     6 of 6
rtl            pass     6 of 6
grid           pass     9 of 9
placement      pass     4 of 4
coverage       pass     3 of 3, 100% of lines, 98.9% of branches
macros         pass     7 of 7
gatesim        pass     20 of 20
parasitics     pass     3 of 3
electrical     open     10 of 19, 9 pins over the slew limit at SS
slack          fail     54 of 55, every timing item passed; only the stale pending row failed
corners        pass     14 of 14
power          pass     3 of 3
lvs            fail     6 of 7, 102 shorts
routing        fail     4 of 17, the router's violations in the north strip
ir             fail     2 of 3, VDD 3.75% against 2.0%
clocks         pass     15 of 15
sdc            pass     30 of 30
constrained    pass     26 of 26
exceptions     pass     3 of 3
mutants        pass     2 of 2, 29 of 30 and 19 of 20 caught
drc            fail     3 of 4, 4 markers of M4.S.2 under the dispatch pins; 192,649 stock markers not judged
levels         open     0 of 1, the tile's run 4 is stale since the write lane
goals          fail     5 of 6, die_area_um2 81,872 against 80,000
=============  =======  ==========================================================

The verdict line::

   SIGNOFF FAIL sched_top (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, goals;
      open: electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Timing closed: the worst setup is +13.3 ps at SS in the functional modes and the
worst hold +14.6 ps at FF, against -249.8 ps and +0.6 ps in run 1. The slack
check failed only because its pending row, written for run 1, no longer had a
failing item under it; the row is gone.

The router's 222 remaining violations lie in the north strip between x = 120
and 135 um, under the dispatch pins, and they give the routing check's items and
LVS's 102 shorts::

   fail shorts: 102 shorts: disp_op[106] to disp_op[204], disp_op[115] to disp_op[417], ...
   fail rules/Short/M2: 60 ... _02224_ and _08683_ at 129.636 191.583 um, ...

The electrical check finds the scan outputs of tiles 4-7 over the slew limit at
their pins on the east edge, worst ``scan_out[15]`` at 0.744 ns at SS: the ECO
stage put each port buffer beside its clamp at the west, so the buffer drives
the wire across the die. The IR check finds 3.75% of VDD at ``rebuffer1085``
(72.8, 215.7 um), at the north edge over the west half; VDD_V and VSS pass.

Of the mutants, the two of the vector-domain reset term of tile 4 survive, as
in run 1; the age-matrix bit of tile 5 is now killed by the collide run.

Whole run 3
-----------

The top of run K of the record "Top closure" (dispatch pins eight tracks apart,
output ports buffered at their pins, the bump phase chosen again) was signed off
whole at commit cbde047, as ``signoff run signoff/sched_top.toml -j 8 --record``,
from 10:59 for 69 minutes, with the tile's whole run 5 (SIGNOFF PASS) beneath
it. The DRC deck took 3,968 s of it.

=============  =======  ==========================================================
Check          Verdict  Items and figures
=============  =======  ==========================================================
lock           pass     2 of 2
size, design   pass     2 of 2, 14 of 14
structure      pass     7 of 7
bench          pass     14 of 14, every figure met, dispatch to issue 6 cycles
crossings      pass     5 of 5
equiv, rtl     pass     6 of 6, 6 of 6
grid           pass     9 of 9
placement      pass     4 of 4
coverage       pass     3 of 3, 100% of lines, 98.9% of branches
macros         pass     7 of 7
gatesim        pass     20 of 20
parasitics     pass     3 of 3
electrical     pass     19 of 19, worst slew 0.265 ns at SS against 0.32
slack          pass     54 of 54, setup +20.4 ps at SS, hold +14.9 ps at FF
corners        pass     14 of 14
power          pass     3 of 3, 89.6 mW at the workload
lvs            pass     7 of 7
routing        pass     6 of 6
ir             pass     3 of 3, VDD 0.95%, VDD_V 0.99%, VSS 0.88% against 2.0%
clocks         pass     15 of 15
sdc            pass     30 of 30
constrained    pass     26 of 26
exceptions     pass     3 of 3
mutants        pass     2 of 2, 29 of 30 and 19 of 20 caught
drc            pass     3 of 3, 168 of 836 windows, 190,339 stock markers not judged
levels         pass     1 of 1, the tile's run 5 says PASS
goals          open     5 of 6, die_area_um2 81,872 against 80,000, listed as pending
=============  =======  ==========================================================

The verdict line::

   SIGNOFF OPEN sched_top (not signed off): 28 passed; open: goals;
      not applicable: frozen, antenna, rebuilt, faults, record

Every check of sign-off passed but the die-area goal, which stands in
``signoff/pending`` after five attempts (records "Top outline" and "Top
closure"). The worst setup path runs from ``cpl_tag[8]`` to the completion
register, and the worst hold at FF from ``u_broadcast.copy_tag[52]`` to the
scan input of its neighbour. The two surviving mutants are those of run 2, the
vector-domain reset term of tile 4, which the four-state power-down run kills.
The recorded figures in ``runs/signoff.csv`` changed from run 2 in the top's
cell area (6,206.3 um2), power (89.6 mW), slacks and wire length.

The project's own checks on this layout and on the tile's run 5, at commit
cbde047 or later with the same layout: flat timing passes every group in all
modes (run D in the verification plan), the IR report gives 1.56% on VDD and
1.62% on VDD_V at 1.25 times the workload's power against 3%, the clamp check
finds 344 of 344 clamps on the final top, all 20 scan chains flush through the
routed netlists, the power-down and reset four-state runs pass on the RTL and
the power-down run on both final netlists, the cancel-bound probe gives 4
cycles, and the equivalence proof of the top's final netlist with its tiles
boxed passes.
