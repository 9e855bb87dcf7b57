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
give the commit of each. The tile's whole sign-off run 3 judged the RTL of commit a20af83 and the
tile's layout as built at commit ed88325. The top was routed at commit e072cc0, and its whole sign-off run 1
and the flat timing judged that layout with the configuration of commit 042dca5. The testbench,
probe, power-down and scan figures are those of commit e072cc0.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| operations accepted per cycle, peak workload | at least 6.0 | 6.00 | sign-off bench, `+test=workload` |
| operations issued in one cycle | 8 | 8 | sign-off bench, `+test=workload` |
| dispatch to issue, ready sources | at most 7 cycles | 5 | sign-off bench, `+test=latency` |
| wakeup to request, within a half / between halves | 1 / 2 cycles | 1 / 2 | sign-off bench, `+test=latency` |
| a victim's dependents undone after its request | at most 4 cycles | 4 | `make probe` |
| tile setup / hold at 1.176 ns, SS and FF, 5% OCV | 0 ps | +42.5 / +6.4 ps | tile sign-off run 3 ([tile_signoff_32](runs/tile_signoff_32.rst)) |
| top setup / hold, routed, SS and FF, 5% OCV | 0 ps | -249.8 / +0.6 ps | top sign-off run 1 ([top_signoff](runs/top_signoff.rst)) |
| flat setup / hold, both levels' netlists and parasitics | 0 ps | -252.5 ps (dispatch stage into tile 7) / -0.9 ps (shift mode, FF) | `make flat-timing` |
| one-cycle wakeup loop, flat, SS | 0 ps | +160.3 ps west, +254.9 ps east | `make flat-timing` |
| clock skew across the block | at most 100 ps | 60.7 ps | `make flat-timing` |
| skew between tiles of one half, with derates | at most 50 ps | 73.9 ps east, 70.3 ps west at SS; 45.2 and 42.2 ps at FF | `make flat-timing` |
| port registers from their mean arrival | at most 30 ps | 21.9 ps | `make flat-timing` |
| SLVT share, tile / top | at most 32% | 10.4% / 9.6% | `scripts/check_vt_share.py` on both final layouts |
| tile utilization | 52% | 55.4% placed, 58.8% routed | [tile_placed_32](runs/tile_placed_32.rst), [tile_routed_32](runs/tile_routed_32.rst) |
| channels between tiles | at most 12 um | 12 um | `flow/sched_top/floorplan.tcl` |
| outline | about 1.8:1 | 373.9 x 219.0 um, 1.71:1 | [top_floorplan](runs/top_floorplan.rst) |
| static IR drop in a tile / the top at the workload's power | at most 0.4% / 2.0% | 0.30% / 1.62% VDD, 0.66% VDD_V | tile sign-off run 3, top sign-off run 1 |
| static IR drop of both levels at 1.25 times the peak power | at most 3% | 2.39% VDD, 1.20% VDD_V | `make ir-report` |
| cells, tile / top / placed in all | about 26,000 / 16,000 / 224,000 | 26,418 / 30,158 / 241,502 | final layouts |
| RTL coverage, lines / branches | at least 90% | 100% / 98.9% | top sign-off run 1 |
| mutants caught, all / control | at least 85% / 70% | 28 of 30 / 19 of 20 | top sign-off run 1 |
| scan chains flushed through the routed netlists | 20 | 20 | `make scan-shift` |
| clamps on the outputs of tiles 4-7, routed top | 344 | 344 | `make check-clamps-placed POWER_PLACED=build/sched_top/final.def` |
| final netlists equal to their RTL, scan enable at 0, the top's tiles boxed | proved | tile proved; top proved on the flow's final layout of the RTL at 35dcbd5, scan mode also at 0 | `make sched_tile-equivalence EQUIV_STAGE=final EQUIV_DIR=build/equivalence/sched_tile_final`, `make sched_top-equivalence` |

## What is closed and what is open

Closed:

- The specification, the interface specification, the review table and the reference model.
- The RTL of both levels at 32 entries a tile, and the testbench, whose ten runs pass against the
  model cycle by cycle with every figure met, with coverage and mutants over their bars.
- Both levels routed and streamed to GDS, the top's with the tile's layout merged in, with the
  tile's LEF and timing views and the top's views of each corner.
- A whole sign-off run of each level in all three modes at SS, TT and FF: the tile's passed every
  check that judges the design, and the top's passed placement, routing, DRC, LVS, IR, power,
  clocks, equivalence, gate-level runs, coverage and mutants.
- Static drop of both levels at 1.25 times the peak power within 3% (`make ir-report`).
- The project's own checks on the routed layouts: the clamp check, the scan shift simulation of
  all twenty chains and the flat timing with its skew report, beside the four-state power-down
  and reset runs, the cancel-bound probe and the target checks.
- The equivalence proof of the project's own on both final netlists. The top's compares the eight
  tiles at their pins, with the scan enable and the scan mode held at 0; with two clocks it leaves
  pulses and crossings of clocks unchecked.

Open, each listed in [signoff/pending](signoff/pending):

- Neither level is signed off. The tile's whole run 3 passed every check but `record`, because the
  figures file held only its timing figures; they are recorded now, and the next whole run (about
  three hours here) can pass.
- The top's whole run 1 gives SIGNOFF FAIL. Its checks of sdc, constrained and exceptions passed
  every item of the design and failed only on stale rows of the pending list, now removed, and
  levels fails on the tile's run.
- The top misses setup by 249.8 ps at SS in its dispatch stage, whose paths run from the
  completion, held and dispatch registers through the sources' match logic to the write ports of
  the tiles at the die's ends. Repairs after global routing and on the routed wires made no
  headway. Flat timing also finds the other half's copies 55 and 83 ps late into tiles 4 and 0,
  and shift-mode hold 0.9 ps short at FF.
- 21 pins break the slew limit at SS and 10 ports meet logic without a buffer, mostly the tiles'
  scan outputs and the net of `scan_mode` that feeds the clock mux and the clamp enable, because
  the global route stage's design repair was taken back.
- The skew between tiles of one half, counted with derates, is 70 to 74 ps at SS against 50 ps.
- The outline is 1.71:1 against about 1.8:1, since the north strip needs 29.7 um for its wires.
- Three mutants survive (the vector-domain reset term of tile 4 at two places, and one bit of
  tile 5's age matrix), as listed in the test plan.

The RTL is frozen at commit a20af83: from there on an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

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
| `make check-clamps`, `make power-down`, `make reset-x` | the power-intent checks |
| `signoff run signoff/sched_tile.toml` | the sign-off of a level (the tile first, then the top) |
| `make signoff` | both levels from a clean checkout to GDS, their sign-off runs and every own check |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty of each corner, netlist and SPEF from sign-off, SDC of each mode, and the UPF |

Build output goes to `build/`. Results of the runs that decided something are in
[runs/](runs/runs.rst), the verification plan in [doc/verification.rst](doc/verification.rst),
and the review of the plan in [doc/design_review.rst](doc/design_review.rst).
