950 MHz grade
=============

The 950 MHz grade is the released design laid out again for a period of 1,052 ps at SS, with the
targets of the specification's section "Speed grade of 950 MHz". This record holds the gap that
release 1.2's layouts show at the new period, the plan for each class of failing path, and the
runs that followed.

Gap on release 1.2's layouts (run G0)
--------------------------------------

Release 1.2's final layouts (commit 4ac15fe, the tile's final DEF ``459ba150`` and the top's
``248ad498`` by md5) were timed at 1,052 ps with the grade's constraints, without any new layout::

   signoff run signoff/sched_tile-950.toml --only timing -D build=build --out build/gap/sched_tile-950
   signoff run signoff/sched_top-950.toml --only timing -D build=build --out build/gap/sched_top-950
   make GRADE=950 BUILD=build FLAT_SIGNOFF=build/gap FLAT_DIR=build/gap/flat flat-timing
   make GRADE=950 BUILD=build CLASSES_SIGNOFF=build/gap CLASSES_DIR=build/gap/classes timing-classes

Sign-off's slack group failed at both levels, at SS only::

   sched_tile-950  fail setup/func/SS: -0.023495 ns (at least 0), far_tag[14] to
                   u_wakeup.g_entry[18].g_side[1].mask_reg[3]$_DFF_P_/D; 56 of 7703 endpoints miss
   sched_top-950   fail setup/func/SS: -0.065128 ns (at least 0), cpl_tag[13] to
                   u_broadcast.half_completion_tag[13]$_DFF_P_/D; 369 of 9614 endpoints miss

``make timing-classes`` times the same netlists and parasitics in a session of its own and groups
every failing end by the units at its two ends. It counted 56 ends in the tile and 364 in the top
(sign-off counts 369, with its own path groups), and no end that misses hold at FF at either
level. Flat timing found the loops met and the dispatch stage's paths into the tiles missed.

=====================================================  =====  =============  ============================================================
Class at SS                                            Ends   Worst, ps      Worst path
=====================================================  =====  =============  ============================================================
Tile: far buses into the compares (``u_wakeup``)       24     -23.5          ``far_tag[14]`` to ``mask_reg[3]`` of entry 18
Tile: peer buses into the pending set (``u_picker``)   17     -23.5          ``peer_tag[11]`` to ``u_picker.pend[30]``
Tile: far buses and completions into the picker        7      -21.1          ``far_tag[4]`` to ``u_picker.pend[4]``
Tile: completions into the compares and requests       5      -20.3          ``cpl_tag[8]`` to ``mask_reg[7]`` of entry 22
Tile: far buses into the requests                      3      -2.2           ``far_tag[14]`` to ``u_request.request[10]``
Loop, east, flat                                       0      +102.9         ``u_tile_3`` request to ``u_tile_0`` request
Loop, west, flat                                       0      +62.1          ``u_tile_5`` request to ``u_tile_6`` request
Loop through peer pins to the compares, east / west    0      +43.4 / +18.1
Far copy to the west tiles, flat                       ..     -9.5           ``far_copy_tag[14]`` to ``u_tile_4`` request
Top: live buses to the write ports, west               48     -62.2          ``u_tile_5/bus_tag[2]`` to ``u_tile_4/wr_mask[9]``
Top: live buses to the write ports, east               60     -48.5          ``u_tile_0/bus_cancel`` to ``u_tile_2/wr_ready[2]``
Top: isolation to the west write ports                 15     -57.9          ``u_config.isolate_eff`` to ``u_tile_6/wr_mask[12]``
Top: dispatch register to the write lanes              18     -46.5          ``u_dispatch.op[222]`` to ``lane[0]`` ``ready[0]``
Top: credits to the write lanes                        104    -47.9          ``u_credits.balance[14]`` to ``lane[0]`` ``word[94]``
Top: freed entries and dispatch to the credits         14     -39.6          ``u_tile_5/issue_valid`` to ``u_credits.owed[35]``
Top: far copies to the west tiles' pins                2      -29.9          ``far_copy_tag[14]`` to ``u_tile_4/far_tag[14]``
Top: policy and reset                                  2      -38.6          ``u_config.policy`` to ``u_tile_0/policy``
Port ``cpl_`` to the completion register               20     -64.6          ``cpl_tag[13]`` to ``half_completion_tag[13]``
Port ``disp_`` to the scoreboard's selects             81     -52.2          ``disp_op[302]`` to ``u_scoreboard.high_select[106]``
Ports ``crd_`` and ``iss_``                            0      met
Flat: dispatch stage into the tiles' write ports       8 t.   -61.5          ``u_tile_0`` cancel to ``u_tile_4/u_write.stage_mask[14]``
Hold at FF, tile / top / flat                          0      +6.4 / met /   +4.8
=====================================================  =====  =============  ============================================================

The figures of the top's classes are those of ``make timing-classes``, which lie within 0.5 ps of
sign-off's worst path. Flat timing reports the worst path of a group only, so ".." stands for a
count it does not give, and "8 t." counts the tiles whose write ports miss.

The worst port path shows the clock as much as the wire. ``cpl_tag[13]`` counts its 590 ps from
the reference register, whose clock arrives 589 ps after the edge, while the completion register's
arrives at 510 ps, so the path loses 79 ps before it starts. It also carries two hold buffers (79
ps), which the same early clock asks for at FF, and a last wire of 24 fF driven by a BUFx2 (117 ps).

Plan
----

Each class was given a fix at its cause before any layout:

- The repair stopped early at both levels. At the top's placement it judged the clock out of reach
  (RSZ-9960) and priced 1% of the period at 2% of area (RSZ-9933), with 246% of the cells' area free;
  at global route its repair missed by over 4% of the period, was not given its closing steps
  (RSZ-9962), and was taken back whole (RSZ-9930). The grade's settings therefore give the repairs a
  higher effort and a price of 15% of area for 1% of the period (``repair_effort``,
  ``repair_area_per_period``). This is the plan for every class of the top whose path is logic and
  repeaters: live buses and isolation to the write ports, dispatch and credits to the lanes, the
  scoreboard's selects, the credits, the policy, and the far copies.
- The tile's misses all start at its input pins and end in the loop's cone. The tile keeps a setup
  margin of 20 ps in its repairs at this grade, at the same price, and SLVT may rise within the 32%
  share (10.4% in release 1.2).
- The ``cpl_`` and ``disp_`` input registers are clocked ahead of the reference. If the repair leaves
  this class, the fix is in the top's clock tree, at those registers only, since no path of the loop
  passes them.
- The recovery stage keeps the same share of the period: a setup margin of 67 ps (75 ps at 850 MHz,
  6.4%), with hold at 25 ps and the reach at 80 um.
- Hold repair keeps release 1.2's rule: only ends that miss the 5 ps margin get cells.
- No RTL change is planned: every class is a path of logic and wire inside one cycle, and the
  loop's margins (+102.9 and +62.1 ps) need none.

Runs
----

Each run is one make command with ``GRADE=950`` in a build folder of its own (``BUILD=...``), its
settings given by ``<block>_SET``. The figures of the flow are its own estimates at SS for setup and
FF for hold; sign-off's are from ``--only slack,electrical`` on the run's layout.

======  ====================================================  ===========================================================
Run     Settings over the level's own                         Figures
======  ====================================================  ===========================================================
A       none, tile and top                                    tile flow final -14.6 ps; top at global route -186.6 ps,
                                                              TNS -21.1 ns, repair taken back (RSZ-9930); stopped there
P1      top ``repair_area_per_period=15``                     top at global route -12.8 ps, TNS -38.5 ps, overflow 6,211
P2      top ``repair_effort=high``                            top at global route -32.6 ps, TNS -166.2 ps, overflow 6,191
P3      top ``repair_effort=high repair_area_per_period=15``  top at global route -4.2 ps, overflow 7,631; routed: flow
                                                              +16.1 ps setup, -2.6 ps hold at FF; sign-off setup +16.9 ps,
                                                              hold -2.6 ps in ``scan_shift`` at FF (4 ends, ``disp_op``
                                                              to the scoreboard's selects); flat setup +9.9 ps, hold
                                                              -2.7 ps (``func``) and -6.0 ps (``scan_shift``) at FF
L1      tile ``setup_margin=20 repair_area_per_period=15``    tile flow -6.2 ps; sign-off setup +23.3 ps, hold +3.5 ps
L2      L1 and ``repair_effort=high``                         tile flow -8.8 ps; sign-off setup +21.8 ps, hold +6.9 ps;
                                                              the top on its views: -195.8 ps after placement against
                                                              P3's -92.5, -320.9 ps at global route, repair taken back
                                                              again; stopped after the recovery stage
T0      none (run A's tile)                                   tile sign-off setup +14.5 ps, hold +5.5 ps
======  ====================================================  ===========================================================

Runs A, P1, P2 and P3 took the tile of run A. The price of period alone (P1) brought the top's global
route within 1.2% of the period, where the repair's closing steps apply, and high effort on top of it
(P3) within 0.4%. The tile met the grade with its own settings (T0), so L1 and L2 were not needed
for the tile itself. They are kept out of the grade, because the top laid out on L2's views started
100 ps further behind after placement and its repair at global route was taken back again: the
top's repair is steep near the reach, and a small change in the tile's views moves its start. The
grade therefore takes T0's tile, whose views give P3's top byte for byte up to the detailed route.

P3 left hold 2.6 ps short at FF on four ``disp_`` inputs in the scan shift mode, which the flow does
not time, and flat timing read hold up to 6.0 ps short on the same inputs. The grade's ECO stage
therefore repairs hold on the routed top to 8 ps, again only at the ends that miss it. This is run
M, the grade's settings at commit f635c05.

Run M met every timing figure of the grade before the release run. Sign-off's slack, electrical
and clocks groups passed at the top with setup +18.2 ps at SS and hold +6.5 ps at FF; the tile's
final DEF is T0's (setup +14.5 ps, hold +5.5 ps). Flat timing passed all three modes at both
corners::

   flat: PASS func SS       worst setup +11.6 ps
   flat: PASS func FF       worst hold +5.6 ps (inside the tiles)
   flat: PASS east wakeup loop setup 166.5 ps, west 119.4 ps
   flat: PASS write ports from any register setup 38.8 ps
   flat: PASS skew across the block 58.8 ps (limit 100 ps)
   flat: PASS skew between tiles of the east half, with derates 66.9 ps (limit 89 ps)
   flat: PASS skew between tiles of the west half, with derates 66.0 ps (limit 89 ps)
   flat: PASS port registers from their mean 20.1 ps (limit 30 ps)

Classes after
-------------

``make timing-classes CLASSES_BOUND=25`` on run M's sign-off netlists lists every end within 25 ps
of failing. No end fails, and at SS the top keeps one end within 25 ps and the tile seven:

==============================================  ====================  ====================
Class at SS                                     G0, ps                M, ps
==============================================  ====================  ====================
Tile: far buses into the compares               -23.5                 +23.2
Tile: peer buses into the pending set           -23.5                 +20.7
Tile: request and grant flops to the bus pins   met                   +14.5
Loop, east / west, flat                         +102.9 / +62.1        +166.5 / +119.4
Far copy to the west tiles, flat                -9.5                  +165.2
Top: live buses and isolation to write ports    -62.2                 over +25
Top: dispatch and credits to the write lanes    -47.9                 over +25
Top: freed entries and dispatch to the credits  -39.6                 over +25
Port ``cpl_`` to the completion register        -64.6                 +19.6
Port ``disp_`` to the scoreboard's selects      -52.2                 over +25
Flat: dispatch stage into the write ports       -61.5                 +38.8
Hold at FF, tile / top / flat                   +6.4 / met / +4.8     +5.5 / +6.5 / +5.6
==============================================  ====================  ====================

The ``cpl_`` class closed without a change to the clock tree: the repair shortened the path to the
completion register enough, so the fix held in reserve for it was not needed. The top grew from
37,707 cells of its own at 850 MHz to about 39,950 in run M (sign-off's count is in the release
record).

After the first release run
---------------------------

The first release run of the grade (commit f635c05, record "Release 1.3 run") failed on two items,
and each was traced to its cause before the next run.

Die area. The grade's netlist is 7 um2 larger than the 850 MHz tile's, so the floorplan's
utilization rule gave the tile 302 rows and the top a die of 80,286 um2, over the goal of 80,000.
The setting ``core_rows`` keeps the tile at the 850 MHz tile's 301 rows (commit b94a8a9), which
gives the die of release 1.2, 79,853 um2. On that tile (run S1) the flow's final setup is -20.3 ps
and sign-off's +10.8 ps at SS, with hold +5.1 ps at FF.

Clamp enable. Synthesis of the 950 MHz top drives the clamps from one OR gate of the isolation flop
and ``scan_mode``, and shares the 344 loads out through an inverter and two more inverters, one for
each half of the load. The clamp check followed the enable back through buffers only, so it read
three enables. It now follows pairs of inverters as well, and a clamp behind an odd number of
inverters still counts as a different enable (case ``clamps_inverted_bad.v``). A kept enable net was
tried first (run K): synthesis then built one driver, but the top's netlist changed (23,798 cells
against 23,605), the 950 MHz top on it missed setup by 246.8 ps after the repair at global route,
and the 850 MHz top on the same change by 72.0 ps, where its unchanged netlist meets it by 61.6 ps.
That change was not kept.

The top on S1's views (run S2) lost the margin of run M. Sign-off read setup at -19.1 ps in
``func`` and -10.4 ps in ``func_voff``, on five ends of the class "live buses to the write ports"::

   fail setup/func/SS: -0.019089 ns (at least 0), u_tile_6/bus_cancel to u_tile_0/wr_ready[1]

Its logs show why. After the clock tree the worst end was ``scan_out[14]`` at -227.7 ps: the
clamped scan outputs of tiles 4-7 have no buffer until the ECO stage, so each clamp drives about
400 um of wire to the east edge. The tree stage's setup repair aims at the worst end, could not
move it, and was taken back whole (RSZ-9930), so global routing started at -240.4 ps and its first
repair was taken back as well. The setting ``early_scan_out_buffers`` puts the ECO stage's port
buffers and repeaters on those eight outputs at detailed placement instead (run E). The tree stage
then repaired setup to +0.7 ps, global routing started at -157.1 ps and repaired to -51.1 ps, and
the routed top ended at +1.8 ps in the flow and +6.7 ps at sign-off, with hold +7.4 ps.

Flat timing of run E read -5.3 ps on one top path, ``u_dispatch.op[382]`` to ``lane[4]``
``ready[0]``, which the top's sign-off timed at +6.7 ps. Flat timing times the tiles' clock pins
with their real trees behind them, which moves the top's clock arrivals by a few picoseconds, and
run M showed the same kind of gap (+18.2 ps at sign-off, +11.6 ps flat). The routed top therefore
repairs setup to a margin of 15 ps in its ECO stage (setting ``eco_setup_margin``, run E15). Flat
timing also counted two full adders whose sum output drives a net without loads as drivers
without parasitics; the check now passes over a net without loads, and its planted fault still
fails.

======  ====================================================  ===========================================================
Run     Settings over the grade's                             Figures
======  ====================================================  ===========================================================
S1      tile ``core_rows=301``                                tile flow final -20.3 ps; sign-off setup +10.8 ps, hold +5.1 ps
S2      none, on S1's views                                   top flow final -13.4 ps; sign-off setup -19.1 ps (``func``),
                                                              -10.4 ps (``func_voff``), hold +6.2 ps
K       top synthesis with the clamp enable kept              top at global route after repair -246.8 ps; the 850 MHz
                                                              top on the same change -72.0 ps there, against +61.6 ps
                                                              without it, and -38.0 ps in the flow's final timing
E       top ``early_scan_out_buffers=1``                      tree stage +0.7 ps; global route -51.1 ps after repair;
                                                              flow final +1.8 ps; sign-off setup +6.7 ps, hold +7.4 ps;
                                                              flat setup -5.3 ps
E15     E and ``eco_setup_margin=15``                         ECO repair +16.0 ps, flow final +0.6 ps; sign-off setup
                                                              +17.0 ps, hold +7.4 ps; flat setup +17.1 ps,
                                                              hold +5.2 ps, every mode passed
======  ====================================================  ===========================================================

Run E15 is the grade's settings at commit ba4f9f1. Each run is one make command in a build folder
of its own, with the tile's views of S1 copied into it for the top's runs.
