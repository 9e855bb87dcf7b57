# Escarpment-SCHED

Escarpment-SCHED is the select-free issue scheduler of one core: eight 32-entry scheduler tiles
under an always-on top, in ASAP7 at 850 MHz. Dispatch sends up to six renamed operations a cycle,
the top steers each to the tile of its issue port, and each tile wakes, picks and issues one
operation a cycle. Tiles 4-7 sit on the switched rail VDD_V and are clamped in the top while it is
off. The design, its floorplan and clocking are in [doc/specification.rst](doc/specification.rst),
the ports in [doc/interface.rst](doc/interface.rst).

![The routed top: tiles 4-7 (west) and 0-3 (east), the north strip with the top's logic, and the power straps over all](doc/images/sched_top_routed.png)

## Targets and results

Figures come from the runs named in the last column, whose records in [runs/](runs/runs.rst)
give the commit of each. The RTL is that of commit 8a79814, with the write lane. The tile's layout
is that of commit ed88325, and its whole sign-off run 4 judged it at commit fde4340, before the
write lane changed the top's RTL, which the tile's testbench also runs. The top was routed at commit
a744840 (run H of the record "Dispatch stage"), and its whole sign-off run 2, the flat timing, the
IR report and the project's own checks judged that layout at the same commit. The testbench, probe,
power-down and scan figures are those of commit a744840.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| operations accepted per cycle, peak workload | at least 6.0 | 6.00 | sign-off bench, `+test=workload` |
| operations issued in one cycle | 8 | 8 | sign-off bench, `+test=workload` |
| dispatch to issue, ready sources | at most 7 cycles | 6 | sign-off bench, `+test=latency` |
| wakeup to request, within a half / between halves | 1 / 2 cycles | 1 / 2 | sign-off bench, `+test=latency` |
| a victim's dependents undone after its request | at most 4 cycles | 4 | `make probe` |
| tile setup / hold at 1.176 ns, SS and FF, 5% OCV | 0 ps | +42.5 / +6.4 ps | tile sign-off run 4 ([tile_signoff_32](runs/tile_signoff_32.rst)) |
| top setup / hold, routed, SS and FF, 5% OCV | 0 ps | +13.3 / +14.6 ps | top sign-off run 2 ([top_signoff](runs/top_signoff.rst)) |
| flat setup / hold, both levels' netlists and parasitics | 0 ps | +11.6 ps (SS) / +6.4 ps (FF, inside the tiles), all three modes | `make flat-timing` |
| one-cycle wakeup loop, flat, SS | 0 ps | +222.0 ps east, +193.2 ps west | `make flat-timing` |
| clock skew across the block | at most 100 ps | 53.0 ps | `make flat-timing` |
| skew between tiles of one half, with derates | at most 50 ps | 69.2 ps east, 70.6 ps west at SS; 41.4 and 42.5 ps at FF | `make flat-timing` |
| port registers from their mean arrival | at most 30 ps | 14.6 ps | `make flat-timing` |
| SLVT share, tile / top | at most 32% | 10.4% / 12.7% | `scripts/check_vt_share.py` on both final layouts |
| tile utilization, synthesized cells at the floorplan | 52% | 52% at the floorplan, 55.4% placed, 58.8% routed | [tile_placed_32](runs/tile_placed_32.rst), [tile_routed_32](runs/tile_routed_32.rst) |
| channels between tiles | at most 12 um | 12 um | `flow/sched_top/floorplan.tcl` |
| die area of the top (goal) | at most 80,000 um2 | 81,872 um2 (373.9 x 219.0 um, 1.71:1) | top sign-off run 2, [top_outline](runs/top_outline.rst) |
| static IR drop in a tile / the top at the workload's power | at most 0.4% / 2.0% | 0.30% / 3.75% VDD, 0.66% VDD_V | tile sign-off run 4, top sign-off run 2 |
| static IR drop of both levels at 1.25 times the peak power | at most 3% | 5.06% VDD, 1.20% VDD_V | `make ir-report` |
| cells, tile / top / placed in all | about 26,000 / 16,000 / 224,000 | 26,418 / 43,221 / 254,565 | final layouts |
| RTL coverage, lines / branches | at least 90% | 100% / 98.9% | top sign-off run 2 |
| mutants caught, all / control | at least 85% / 70% | 29 of 30 / 19 of 20 | top sign-off run 2 |
| scan chains flushed through the routed netlists | 20 | 20 | `make scan-shift` |
| clamps on the outputs of tiles 4-7, routed top | 344 | 344 | `make check-clamps-placed POWER_PLACED=build/sched_top/final.def` |
| final netlists equal to their RTL, scan enable at 0, the top's tiles boxed | proved | both proved, the top's with scan mode also at 0 | `make sched_tile-equivalence EQUIV_STAGE=final EQUIV_DIR=build/equivalence/sched_tile_final`, `make sched_top-equivalence` |

## What is closed and what is open

Closed:

- The specification, the interface specification, the design review with its second table for
  the write lane, and the reference model.
- The RTL of both levels at 32 entries a tile, frozen again at commit 8a79814 after the write lane
  (record [dispatch_stage](runs/dispatch_stage.rst)). Dispatch to issue is six cycles, the
  wakeup loops one and two cycles, the cancel bound four. The testbench's ten runs pass against the
  model cycle by cycle with every figure met.
- The tile is signed off: its whole run 4 gave SIGNOFF PASS at commit fde4340, in all three modes
  at SS, TT and FF. Its own RTL and layout have not changed since.
- The top's dispatch stage: the write lane took setup from -249.8 ps to +13.3 ps at sign-off,
  with hold at +14.6 ps, in every mode and corner. The top's whole run 2 passed its checks of
  function, coverage, mutants, equivalence, gate-level runs, crossings, structure, placement,
  macros, grid, parasitics, corners, power, clocks, sdc, constrained and exceptions.
- Flat timing of both levels' sign-off netlists and parasitics: setup +11.6 ps at SS and hold
  +6.4 ps at FF in all three modes, the other-half copies +137.8 and +146.1 ps (they were 55 and
  83 ps late), skew across the block 53.0 ps and the port registers 14.6 ps from their mean.
- The project's own checks on the routed top: the clamp check (344 of 344), the scan shift
  simulation of all twenty chains, the four-state power-down and reset runs, the cancel-bound
  probe, and the equivalence proof of both final netlists, the top's with its tiles boxed.
- CI from a fresh clone of commit 6f7b41f: 12 steps passed, none failed, in 1,054 s.

Open, each listed in [signoff/pending](signoff/pending):

- Neither the top nor the block as a whole is signed off. The top's whole run 2 gives SIGNOFF FAIL: 21 checks passed; routing, IR, DRC, LVS, slack (on its stale pending row alone) and goals failed; electrical and levels are open.
- Routing: the router leaves 222 violations in the north strip, most under the dispatch pins,
  which the pin placer packs into 20 um of the edge. They fail routing, DRC (4 spacing markers on M4) and LVS (102 shorts).
  Two tries to clear them failed (record [dispatch_stage](runs/dispatch_stage.rst)).
- Electrical: 9 pins over the slew limit, the scan outputs of tiles 4-7, whose port buffers the
  ECO stage puts beside the clamps at the west instead of at the pins on the east edge.
- IR: the static drop on VDD is 3.75% at the workload's power against the top's 2.0%, at the
  north edge over the west half, where the lanes added power to the strip.
- Levels: the tile's run 4 is stale at the top, because the tile's testbench runs the top's RTL,
  which the write lane changed. A whole tile run on the frozen RTL (about three hours) is owed.
- The die is 81,872 um2 against the goal of 80,000 um2: three floorplans within the goal did not
  route (record [top_outline](runs/top_outline.rst)).
- The skew between tiles of one half, counted with derates, is 69.2 ps east and 70.6 ps west at SS
  against the specification's 50 ps (41.4 and 42.5 ps at FF). The one-cycle loop that the budget
  serves has +222.0 ps east and +193.2 ps west in flat timing.
- Two mutants survive, the vector-domain reset term of tile 4 at its gate and at `scan_mode`'s
  term. No two-state run can tell them from the design, since the tiles are empty whenever that
  reset takes effect; the four-state power-down run kills both (`make power-down-mutants`). The
  age-matrix survivor of run 1 is killed by a new case of the collide run.
- `make signoff` was not run end to end from a clean checkout in this pass. Its parts took: the
  tile's sign-off 2 hours 51 minutes, the top's layout about 50 minutes beside it, the top's
  sign-off 72 minutes, and the project's checks about 15 minutes, about 4 hours 45 minutes in all
  with the tile's run beside the top's layout, as the Makefile now runs them.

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
| `make sched_tile-equivalence`, `make sched_top-equivalence` | the equivalence proof of a level's netlist (the placed tile, the final top by default) against its RTL, with `-bad` targets that change one gate |
| `make flat-timing`, `make ir-report`, `make scan-shift`, `make probe` | flat timing of both levels, the IR report at 1.25 times the peak power, the scan flush and the cancel-bound probe |
| `signoff run signoff/sched_tile.toml` | the sign-off of a level (the tile first, then the top) |
| `make signoff` | both levels from a clean checkout to GDS, their sign-off runs and every own check |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, LEF and Liberty of SS, TT and FF, the netlist and SPEF from sign-off, standalone SDC of each mode with the port budgets' reference register written in, and the UPF, then `make handoff-check`, which times the handed-off top at SS from those files alone (`make handoff-check-bad` and `make handoff-sdc-bad` see its checks fail on bad copies) |

Build output goes to `build/`. Results of the runs that decided something are in
[runs/](runs/runs.rst), the verification plan in [doc/verification.rst](doc/verification.rst),
and the review of the plan in [doc/design_review.rst](doc/design_review.rst).
