# Escarpment-SCHED

Escarpment-SCHED is the select-free issue scheduler of one core: eight 32-entry scheduler tiles
under an always-on top, in ASAP7 at 850 MHz. Dispatch sends up to six renamed operations a cycle,
the top steers each to the tile of its issue port, and each tile wakes, picks and issues one
operation a cycle. Tiles 4-7 sit on the switched rail VDD_V and are clamped in the top while it is
off. The design, its floorplan and clocking are in [doc/specification.rst](doc/specification.rst),
the ports in [doc/interface.rst](doc/interface.rst).

![The final top without metal: its own cells in the north strip (orange), the channels (blue) and the south strip (green), and tiles 4-7 (west) and 0-3 (east) outlined](doc/images/sched_top_parts.png)

The final top of release 1.1 without metal, its cells shaded by part of the floorplan
(`make sched_top-parts-picture`). The routed layout with its power straps is in the record
[top_grid](runs/top_grid.rst).

## Targets and results

Release 1.1 is commit 04713a4. The figures below come from its release run, one `make signoff`
in a fresh clone of that commit placed beside the working checkout (record
[release_1_1](runs/release_1_1.rst)), which built both levels from the RTL to GDS in 7 minutes,
signed them off, ran every own check and wrote the hand-off views in 93 minutes in all. The last
column names the step of that run, or the record for the utilization, which the release run did
not measure. The RTL is that of commit 8a79814, with the write lane. The layouts came out as the
tile's whole run 5 ([tile_signoff_32](runs/tile_signoff_32.rst)) and the top's run O8
([top_grid](runs/top_grid.rst)), with the same figures. Release 1.0 (commit ddd1a03, record
[release_1_0](runs/release_1_0.rst)) signed off the tile, and its top missed the die-area goal.
The integration notes for the chip team are in [doc/integration.rst](doc/integration.rst).
Later commits add the buffer trace and the record of the recovery job after release 1.1, and leave
the design and its flow as released.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| operations accepted per cycle, peak workload | at least 6.0 | 6.00 | top sign-off, bench `+test=workload` |
| operations issued in one cycle | 8 | 8 | top sign-off, bench `+test=workload` |
| dispatch to issue, ready sources | at most 7 cycles | 6 | top sign-off, bench `+test=latency` |
| wakeup to request, within a half / between halves | 1 / 2 cycles | 1 / 2 | top sign-off, bench `+test=latency` |
| a victim's dependents undone after its request | at most 4 cycles | 4 | `make probe` |
| tile setup / hold at 1.176 ns, SS and FF, 5% OCV | 0 ps | +42.5 / +6.4 ps | tile sign-off |
| top setup / hold, routed, SS and FF, 5% OCV | 0 ps | +14.4 / +19.8 ps | top sign-off |
| flat setup / hold, both levels' netlists and parasitics | 0 ps | +16.2 ps (SS) / +6.4 ps (FF, inside the tiles), all three modes | `make flat-timing` |
| one-cycle wakeup loop, flat, SS | 0 ps | +232.7 ps east, +209.2 ps west | `make flat-timing` |
| clock skew across the block | at most 100 ps | 56.2 ps | `make flat-timing` |
| skew between tiles of one half, with clock derates | at most 79 ps (specification, Timing budgets) | 69.6 ps east, 68.7 ps west at SS; 41.6 and 41.0 ps at FF | `make flat-timing` |
| port registers from their mean arrival | at most 30 ps | 11.5 ps | `make flat-timing` |
| SLVT share, tile / top | at most 32% | 10.4% / 13.9% | `scripts/check_vt_share.py` on the release run's final layouts |
| tile utilization, synthesized cells at the floorplan | 52% | 52% at the floorplan, 55.4% placed, 58.8% routed | [tile_placed_32](runs/tile_placed_32.rst), [tile_routed_32](runs/tile_routed_32.rst) |
| channels between tiles | at most 12 um | 12 um between the columns, 9.2 um between the rows | `flow/sched_top/floorplan.tcl` |
| die area of the top (goal) | at most 80,000 um2 | 79,853 um2 (373.9 x 213.6 um, 1.75:1) | top sign-off, [top_grid](runs/top_grid.rst) |
| static IR drop in a tile / the top at the workload's power | at most 0.4% / 2.0% | 0.30% / 1.42% VDD, 0.58% VDD_V | tile and top sign-off |
| static IR drop of both levels at 1.25 times the peak power | at most 3% | 2.15% VDD, 1.10% VDD_V | `make ir-report` |
| cells, tile / top / placed in all | about 26,000 / 16,000 / 224,000 | 26,418 / 45,570 / 256,914 | final layouts, `make handoff` |
| RTL coverage, lines / branches | at least 90% | 100% / 98.9% | top sign-off |
| mutants caught, all / control | at least 85% / 70% | 29 of 30 / 19 of 20 | top sign-off |
| scan chains flushed through the routed netlists | 20 | 20 | `make scan-shift` |
| clamps on the outputs of tiles 4-7, final top | 344 | 344 | `make check-clamps-final-fault` |
| vector power-down and power-up, four-state | no unknown on an always-on flop or output | pass on the RTL and on both final netlists (15,472 vector flops and latches forced) | `make power-down`, `make power-down-netlist` |
| final netlists equal to their RTL, scan enable at 0, the top's tiles boxed | proved | both proved, the top's with scan mode also at 0 | `make equivalence-final` |

## What is closed and what is open

Closed:

- The specification, the interface specification, the design review with its second table for
  the write lane, and the reference model.
- The RTL of both levels at 32 entries a tile, frozen again at commit 8a79814 after the write lane
  (record [dispatch_stage](runs/dispatch_stage.rst)). Dispatch to issue is six cycles, the
  wakeup loops one and two cycles, the cancel bound four. The testbench's ten runs pass against the
  model cycle by cycle with every figure met.
- The block is signed off: in the release run, the whole sign-off of the tile and then of the
  top gave SIGNOFF PASS, in all three modes at SS, TT and FF, on the frozen RTL, the lock check
  and the top's die-area goal included (26 checks passed at the tile, 29 at the top). Setup is
  +14.4 ps at SS and hold +19.8 ps at FF at the top, in every mode.
- The top's outline: 373.9 x 213.6 um (79,853 um2, 1.75:1), with the channel between the tile
  rows at 9.2 um and the top's rails joined to its M7 straps by stacks of one cut a layer, which
  took away the routing markers of the narrower outlines (record [top_grid](runs/top_grid.rst)).
- The project's own checks on both final layouts, each a step of the release run: flat timing with
  every group passing, the IR report at 1.25 times the peak power, the clamp check (344 of 344,
  and a fail with one clamp bypassed), the scan shift simulation of all twenty chains, the
  four-state power-down run on the RTL and on both final netlists, the reset run from unknown
  flops, the cancel-bound probe, and the equivalence proof of both final netlists, the top's with
  its tiles boxed.
- The hand-off views: `make handoff` collects them with standalone constraints and times the
  handed-off top at SS from those files alone (setup +14.4 ps, hold +44.9 ps in the release run).
  The integration notes, with the outline, the pins by edge and the bump array, are in
  [doc/integration.rst](doc/integration.rst).
- `make signoff` from a fresh clone took 93 minutes on 15 cores in the release run of 1.1: 7 for
  both layouts, 46 more for the tile's sign-off with the top's layout beside it, 31 for the top's
  sign-off and 9 for the own checks and the hand-off views. Release 1.0's run of the same steps
  took 232 minutes on a machine of the same kind; plan for that.
- CI from a fresh clone of commit 04713a4 with an empty HOME: 12 steps passed, none failed, in
  471 s.

Open, and weaknesses found; [signoff/pending](signoff/pending) is empty, since no check misses:

- Two mutants survive, the vector-domain reset term of tile 4 at its gate and at `scan_mode`'s
  term. No two-state run can tell them from the design, since the tiles are empty whenever that
  reset takes effect. The four-state power-down run kills both (`make power-down-mutants`, run in
  the release clone after the release run), but sign-off's mutant check does not run it.
- The top's static drop on VDD rose from 0.95% in release 1.0 to 1.42%, within its 2.0% share:
  four rows of bump pads fit on the lower die, and none of them covers the north strip, whose
  worst point lies over the west half. Dynamic drop, the package and the bumps are not analysed.
- The DRC deck runs on the windows that sign-off draws, 168 of the top's 836 and 36 of the tile's
  81; the rest of each GDS was not run through the deck.
- The top's own cells and power were not brought down to the targets of the recovery job after
  release 1.1, at most 38,000 cells and 24.0 mW (targets of that job, not sign-off limits; record
  [top_buffers](runs/top_buffers.rst)). `make sched_top-buffer-trace` classes release 1.1's
  25,186 buffers, inverters and delay cells: 9,381 are hold buffers, most of them on the
  dispatch inputs, whose clock reference needs about 70 ps of delay at FF, and on scan paths that
  the hold repair padded without need; 9,181 are repeaters that the timing-driven placement
  added; and the dispatch register's broadcast to the write lanes draws 7.5 mW of the top's
  27.1. Eleven runs tried four changes: a hold repair of only the ends that miss, at a margin of
  5 ps (best, run T2: 40,042 cells and 25.85 mW with timing and routing held), delay cells for the
  dispatch inputs (37,647 cells, but the router's setup repair at global route was taken back and
  setup missed by 198 ps), placement that leaves buffering to the repair after it (36,052 cells at
  global route, with more routing overflow than run O8), and the router's power recovery, which
  changed no cell. Each run's flow is kept under a tag `top-buffers-t1` to `top-buffers-t11`.
  No attempt met both targets, so
  the flow and the release stay those of release 1.1. No planned repeater tree for the dispatch
  broadcast was built.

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
