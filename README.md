# Escarpment-SCHED

Escarpment-SCHED is the select-free issue scheduler of one core: eight 32-entry scheduler tiles
under an always-on top, in ASAP7 at 850 MHz. Dispatch sends up to six renamed operations a cycle,
the top steers each to the tile of its issue port, and each tile wakes, picks and issues one
operation a cycle. Tiles 4-7 sit on the switched rail VDD_V and are clamped in the top while it is
off. The design, its floorplan and clocking are in [doc/specification.rst](doc/specification.rst),
the ports in [doc/interface.rst](doc/interface.rst).

![The final top without metal: its own cells in the north strip (orange), the channels (blue) and the south strip (green), and tiles 4-7 (west) and 0-3 (east) outlined](doc/images/sched_top_parts.png)

The final top of release 1.2 without metal, its cells shaded by part of the floorplan
(`make sched_top-parts-picture`). The routed layout with its power straps is in the record
[top_power](runs/top_power.rst).

## Targets and results

Commit ba4f9f1 is the candidate for release 1.3, which adds the 950 MHz grade and keeps the 850 MHz grade as released in 1.2 (its final DEFs came out byte for byte the same). Its release run, one `make signoff` and one `make GRADE=950 signoff` in a fresh clone ([release_1_3](runs/release_1_3.rst)), gave SIGNOFF PASS at both levels of both grades, and every own check passed but the 950 MHz hand-off step. That step found the top's views older than its final DEF, because a picture command given with `make -B` during the run rebuilt the DEF, byte for byte the same, in the clone. The run is therefore not clean, release 1.2 stays the released design, and release 1.3 waits for one clean run of the same commit. The column 950 MHz comes from this run.

Release 1.2 is commit 4ac15fe. The figures of the column 850 MHz come from its release run, one `make signoff`
in a fresh clone of that commit placed beside the working checkout (record
[release_1_2](runs/release_1_2.rst)), which built both levels from the RTL to GDS, signed them
off, ran every own check and wrote the hand-off views in 98 minutes in all. The last column names
the step of that run, or the record for the utilization, which the release run did not measure.
The RTL is that of commit 8a79814, with the write lane. The tile came out as in release 1.1
(its whole run 5, [tile_signoff_32](runs/tile_signoff_32.rst)) and the top as run R80 of the
record [top_power](runs/top_power.rst), byte for byte. Release 1.2 changes only the top's flow
against release 1.1 (commit 04713a4, record [release_1_1](runs/release_1_1.rst)): hold is
repaired only where it misses, and a recovery stage removes buffers and drive that the slack does
not need. The integration notes for the chip team are in [doc/integration.rst](doc/integration.rst).

| target (the specification's) | limit | 850 MHz | 950 MHz | run |
|---|---|---|---|---|
| operations accepted per cycle, peak workload | at least 6.0 | 6.00 | 6.00 | top sign-off, bench `+test=workload` |
| operations issued in one cycle | 8 | 8 | 8 | top sign-off, bench `+test=workload` |
| dispatch to issue, ready sources | at most 7 cycles | 6 | 6 | top sign-off, bench `+test=latency` |
| wakeup to request, within a half / between halves | 1 / 2 cycles | 1 / 2 | 1 / 2 | top sign-off, bench `+test=latency` |
| a victim's dependents undone after its request | at most 4 cycles | 4 | 4 | `make probe` |
| tile setup / hold at 1.176 ns, SS and FF, 5% OCV | 0 ps | +42.5 / +6.4 ps | +10.8 / +5.1 ps at 1.052 ns | tile sign-off |
| top setup / hold, routed, SS and FF, 5% OCV | 0 ps | +58.9 / +4.7 ps | +17.0 / +7.4 ps | top sign-off |
| flat setup / hold, both levels' netlists and parasitics | 0 ps | +51.7 ps (SS) / +4.8 ps (FF), all three modes | +17.1 ps (SS) / +5.2 ps (FF), all three modes | `make flat-timing` |
| one-cycle wakeup loop, flat, SS | 0 ps | +226.9 ps east, +186.1 ps west | +145.9 ps east, +129.7 ps west | `make flat-timing` |
| clock skew across the block | at most 100 ps | 62.3 ps | 50.7 ps | `make flat-timing` |
| skew between tiles of one half, with clock derates | at most 79 ps at 850 MHz, 89 ps at 950 MHz (specification, Timing budgets and Speed grade of 950 MHz) | 70.2 ps east, 70.4 ps west at SS; 42.2 and 42.4 ps at FF | 65.7 ps east, 65.9 ps west at SS; 42.1 and 42.3 ps at FF | `make flat-timing` |
| port registers from their mean arrival | at most 30 ps | 17.9 ps | 13.3 ps | `make flat-timing` |
| SLVT share, tile / top | at most 32% | 10.4% / 15.8% | 12.6% / 22.8% | `scripts/check_vt_share.py` on the release run's final layouts |
| tile utilization, synthesized cells at the floorplan | 52% | 52% at the floorplan, 55.4% placed, 58.8% routed | 52% at the floorplan (301 rows kept) | [tile_placed_32](runs/tile_placed_32.rst), [tile_routed_32](runs/tile_routed_32.rst) |
| channels between tiles | at most 12 um | 12 um between the columns, 9.2 um between the rows | the same | `flow/sched_top/floorplan.tcl` |
| die area of the top (goal) | at most 80,000 um2 | 79,853 um2 (373.9 x 213.6 um, 1.75:1) | 79,853 um2 | top sign-off, [top_grid](runs/top_grid.rst) |
| static IR drop in a tile / the top at the workload's power | at most 0.4% / 2.0% | 0.30% / 1.28% VDD, 0.58% VDD_V | 0.27% / 1.46% VDD, 0.65% VDD_V | tile and top sign-off |
| static IR drop of both levels at 1.25 times the peak power | at most 3% | 1.97% VDD, 1.10% VDD_V | 2.16% VDD, 1.15% VDD_V | `make ir-report` |
| cells, tile / top / placed in all | about 26,000 / 16,000 / 224,000 | 26,418 / 37,707 / 249,051 | 26,514 / 38,782 / 250,894 | final layouts, `make handoff` |
| top's own cells in its final layout (target of the recovery job, not a sign-off limit) | at most 38,000 | 37,707 | 38,782 (not a target of the grade) | release run's final DEF, [release_1_2](runs/release_1_2.rst) |
| top's own power on the workload (target of the recovery job) | at most 24.0 mW | 23.20 mW (86.06 mW less 8 tiles of 7.857) | 27.87 mW (98.37 mW less 8 tiles of 8.812; not a target of the grade) | top and tile sign-off |
| RTL coverage, lines / branches | at least 90% | 100% / 98.9% | 100% / 98.9% | top sign-off |
| mutants caught, all / control | at least 85% / 70% | 29 of 30 / 19 of 20 | 29 of 30 / 19 of 20 | top sign-off |
| scan chains flushed through the routed netlists | 20 | 20 | 20 | `make scan-shift` |
| clamps on the outputs of tiles 4-7, final top | 344 | 344 | 344, one enable | `make check-clamps-final-fault` |
| vector power-down and power-up, four-state | no unknown on an always-on flop or output | pass on the RTL and on both final netlists (15,472 vector flops and latches forced) | pass on the RTL and on both final netlists | `make power-down`, `make power-down-netlist` |
| final netlists equal to their RTL, scan enable at 0, the top's tiles boxed | proved | both proved, the top's with scan mode also at 0 | both proved | `make equivalence-final` |

## The 950 MHz grade

The block has a 950 MHz grade (1,052 ps at SS), the candidate for release 1.3. `make GRADE=950 ...` builds it in
`build/grade_950/` and signs it off under `signoff/sched_tile-950.toml` and
`signoff/sched_top-950.toml`, which include the same locked limits (specification, section Speed
grade of 950 MHz). It has the same RTL, outline, pins and bumps; its own flow settings are in the
block make files and the record [grade_950](runs/grade_950.rst) tells why each is there. Its
release run from commit ba4f9f1 ([release_1_3](runs/release_1_3.rst)) gave SIGNOFF PASS at both
levels, and the column 950 MHz of the table above holds its figures. Its hand-off step did not
run (see above), so the grade's hand-off views were not written in that run. Its power by rail and
drop are in the integration notes, section The 950 MHz grade.

![The 950 MHz top without metal](doc/images/sched_top-950_parts.png)

## What is closed and what is open

Closed:

- The specification, the interface specification, the design review with its second table for
  the write lane, and the reference model.
- The RTL of both levels at 32 entries a tile, frozen again at commit 8a79814 after the write lane
  (record [dispatch_stage](runs/dispatch_stage.rst)). Dispatch to issue is six cycles, the
  wakeup loops one and two cycles, the cancel bound four. The testbench's ten runs pass against the
  model cycle by cycle with every figure met.
- The block is signed off: in the release run of 1.2, the whole sign-off of the tile and then of
  the top gave SIGNOFF PASS, in all three modes at SS, TT and FF, on the frozen RTL, the lock check
  and the top's die-area goal included (26 checks passed at the tile, 29 at the top). Setup is
  +58.9 ps at SS and hold +4.7 ps at FF at the top, in every mode.
- The top's outline: 373.9 x 213.6 um (79,853 um2, 1.75:1), with the channel between the tile
  rows at 9.2 um (record [top_grid](runs/top_grid.rst)).
- The recovery job after release 1.1 (record [top_power](runs/top_power.rst)) met both of its
  targets: the top's own cells fell from 45,570 to 37,707 (at most 38,000) and its own power on
  the workload from 27.1 to 23.20 mW (at most 24.0), with every sign-off check and own check of
  release 1.1 passing again. Hold is repaired only at the ends that miss a margin of 5 ps, as
  run T2 of the record [top_buffers](runs/top_buffers.rst) showed, and a recovery stage after
  global routing removes buffers and gives cells a smaller drive where setup keeps 75 ps and hold
  25 ps, on nets that reach at most 80 um. `make sched_top-buffer-trace` gives 17,235 buffers,
  inverters and delay cells in the final top against 25,186 in release 1.1, and 14.3 mW in them
  against 18.5 mW. Every run of both records is repeated by one make command with the settings
  that the records' Commands tables give, in a checkout and build folder of its own.
- The project's own checks on both final layouts, each a step of the release run: flat timing with
  every group passing, the IR report at 1.25 times the peak power, the clamp check (344 of 344,
  and a fail with one clamp bypassed), the scan shift simulation of all twenty chains, the
  four-state power-down run on the RTL and on both final netlists, the reset run from unknown
  flops, the cancel-bound probe, and the equivalence proof of both final netlists, the top's with
  its tiles boxed.
- The hand-off views: `make handoff` collects them with standalone constraints and times the
  handed-off top at SS from those files alone (setup +58.9 ps, hold +20.4 ps in the release run).
  The integration notes, with the outline, the pins by edge, the bump array and the power by rail,
  are in [doc/integration.rst](doc/integration.rst).
- `make signoff` from a fresh clone took 98 minutes on 15 cores in the release run of 1.2: 22 for
  both layouts (11 of them in the top's recovery stage), 30 more for the tile's sign-off with the
  top's layout beside it, 35 for the top's sign-off and 11 for the own checks and the hand-off
  views. Release 1.0's run of the same steps took 232 minutes on a machine of the same kind; plan
  for that.
- CI from a fresh clone of commit 1508033 with an empty HOME: 12 steps passed, none failed, in
  531 s (and in 506 s on commit cbcbfa6).

Open, and weaknesses found; [signoff/pending](signoff/pending) is empty, since no check misses:

- Release 1.3: the 950 MHz grade signed off at both levels in its release run of commit ba4f9f1,
  with every own check passing but the hand-off step, which a `make -B` given beside the run made
  stale by date. One clean run of `make signoff` and `make GRADE=950 signoff` from a fresh clone of
  that commit is still to be made before the grade is released; its hand-off views were not
  written in that run.
- The 950 MHz grade's standalone constraints take its period only when `CLOCK_GRADE=950` is set
  where they are read, and the 850 MHz period otherwise.
- CI from a fresh clone of commit 00d144e with an empty HOME: 12 steps passed, none failed, in
  797 s (651 s on commit ba4f9f1, beside its release run).
- The testbench's own dependency check forgets the tags three cycles after `rst_n` is first sampled
  low, not when the block leaves reset. After a reset longer than one cycle it would fail a reader
  of a tag whose last writer was presented in the last cycles of the reset and lost with it, which
  the block rightly issues in its own cycle T+6. No run presents that case (record
  [interface_cycles](runs/interface_cycles.rst), verification plan, section Not covered here).
- Two mutants survive, the vector-domain reset term of tile 4 at its gate and at `scan_mode`'s
  term. No two-state run can tell them from the design, since the tiles are empty whenever that
  reset takes effect. The four-state power-down run kills both (`make power-down-mutants`, run in
  the release clone after the release run), but sign-off's mutant check does not run it.
- The top's hold at FF is now +4.7 ps at sign-off and +4.8 ps in flat timing, against +19.8 and
  +6.4 ps in release 1.1, because the repairs no longer pad ends that meet the margin. It meets
  the specification's 10 ps of uncertainty, but leaves little for a change of tile or views.
- The dispatch inputs keep 3,327 hold cells. Their need comes from the derates of the clock path:
  an input's minimum delay counts from the reference register's early arrival and it is captured
  at its register's late arrival, 49.9 of 56.4 ps apart at the reference itself at FF. Clocking the
  input registers ahead was tried through the tree builder's pin latency and raised the tree's
  insertion by 24 to 61 ps at SS without a gain that held; the port registers may lie only 30 ps
  from their mean (record [top_power](runs/top_power.rst)).
- The dispatch broadcast was estimated (`make sched_top-broadcast-estimate`: 3.97 mW in the
  register's trees of run T2) and both candidates were built: a copy of the slot words per half
  (RTL that passes the locked bench, kept as `runs/top_power_slot_copy.patch`, whose gated copies
  broke the top's clock tree) and a planned trunk per bit (setting `broadcast_plan`, which missed
  setup by 243 ps at global route). Neither is in the release; the recovery's smaller drives took
  the broadcast's buffers from 7.41 to 5.65 mW instead.
- The top's static drop on VDD is 1.28%, within its 2.0% share: four rows of bump pads fit on the
  lower die, and none of them covers the north strip, whose worst point lies over the west half.
  Dynamic drop, the package and the bumps are not analysed.
- The DRC deck runs on the windows that sign-off draws, 168 of the top's 836 and 36 of the tile's
  81; the rest of each GDS was not run through the deck.
- `make bench-mutants` builds all ten mutants of `tb/mutants.py` again. The edits of
  `lane_no_completion`, `lane_no_confirmation`, `lane_blocked_matches` and `occupancy_after_lane`
  named text that the write lane and the credits' timing repair had replaced, and now plant the
  same faults in the present RTL. At commit 61e14c3 the run kills 8 of 10, and the survivors are
  the two reset terms above (Verification, section Survivors since).
- The power figures are sign-off's at TT from a run without cell delays, so glitch power is left
  out, and the tiles' share rests on one tile's run.

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Yosys,
Verilator, Python 3.11, and the four tools named in [tools/README.rst](tools/README.rst), which
also says which tool runs each step. Sign-off needs the installed `signoff` command; only its
verdict SIGNOFF PASS signs a level off.

| command | result |
|---|---|
| `make ci` | the continuous-integration checks (the test command; `.ci/run` installs and calls it) |
| `make bench` | every testbench run against the RTL, with the figures |
| `make vectors` | the testbench vectors, regenerated from the reference model in `model/` |
| `make sched_tile`, `make sched_top` | each level through detailed placement (`flow/README.rst` lists every stage) |
| `make check-scripts` | the project's own target checks, each on a good and a bad case |
| `make check-clamps`, `make power-down`, `make reset-x` | the power-intent checks, and `make power-down-netlist` the power-down run on the final netlists of both levels |
| `make sched_tile-equivalence`, `make sched_top-equivalence`, `make equivalence-final` | the equivalence proof of a level's netlist (the placed tile, the final top by default; both final netlists with the last target) against its RTL, with `-bad` targets that change one gate |
| `make flat-timing`, `make ir-report`, `make scan-shift`, `make probe` | flat timing of both levels, the IR report at 1.25 times the peak power, the scan flush and the cancel-bound probe |
| `make sched_top-final sched_top_SET="NAME=VALUE ..."` | a run of the top with some of its flow settings changed, kept in `build/sched_top/settings` ([flow/README.rst](flow/README.rst), section Settings of a run) |
| `make sched_top-input-spread`, `make sched_top-broadcast-estimate` | the clock arrivals at the input registers against the port budgets' reference, and the switched capacitance of the dispatch broadcast on a final layout and its sign-off power run, each with a `-bad` target that sees it fail |
| `make sched_top-buffer-trace` | the final top's buffers, inverters and delay cells by the step that inserted them, the net class that they serve and their part of the floorplan, with their power where sign-off has run (`make sched_top-buffer-trace-bad` sees it fail on a bad copy) |
| `signoff run signoff/sched_tile.toml` | the sign-off of a level (the tile first, then the top) |
| `make signoff` | both levels from a clean checkout to GDS, their sign-off runs with `--record`, every own check, and last `make handoff` |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, LEF and Liberty of SS, TT and FF, the netlist and SPEF from sign-off, standalone SDC of each mode with the port budgets' reference register written in, and the UPF, then `make handoff-check`, which times the handed-off top at SS from those files alone (`make handoff-check-bad` and `make handoff-sdc-bad` see its checks fail on bad copies) |

Build output goes to `build/`. Results of the runs that decided something are in
[runs/](runs/runs.rst), the verification plan in [doc/verification.rst](doc/verification.rst),
and the review of the plan in [doc/design_review.rst](doc/design_review.rst).
