# Escarpment-SCHED

Escarpment-SCHED is the select-free issue scheduler of one core: eight 32-entry scheduler tiles
under an always-on top, in ASAP7 at 850 MHz. Dispatch sends up to six renamed operations a cycle,
the top steers each to the tile of its issue port, and each tile wakes, picks and issues one
operation a cycle. Tiles 4-7 sit on the switched rail VDD_V and are clamped in the top while it is
off. The design, its floorplan and clocking are in [doc/specification.rst](doc/specification.rst),
the ports in [doc/interface.rst](doc/interface.rst).

![The placed top: tiles 4-7 (west) and 0-3 (east), strips and channels, shaded by placement density](doc/images/sched_top_density.png)

## Targets and results

Figures come from the runs named in the last column. The run records in [runs/](runs/runs.rst)
give the commit of each. The tile's sign-off run 2 judged the layout of commit b61d33f, and a run
of six checks after the port-buffer change that of commit d83cec4. The top's placement is that of
commit 669a674, and the testbench figures are those of this commit.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| operations accepted per cycle, peak workload | at least 6.0 | 6.00 | sign-off bench, `+test=workload` |
| operations issued in one cycle | 8 | 8 | sign-off bench, `+test=workload` |
| dispatch to issue, ready sources | at most 7 cycles | 5 | sign-off bench, `+test=latency` |
| wakeup to request, within a half / between halves | 1 / 2 cycles | 1 / 2 | sign-off bench, `+test=latency` |
| a victim's dependents undone after its request | at most 4 cycles | 4 (11,139 victims) | `make probe`, `make probe-seeds` |
| tile setup / hold at 1.176 ns, SS and FF, 5% OCV | 0 ps | +42.5 / +6.4 ps | tile sign-off, run 2 ([tile_signoff_32](runs/tile_signoff_32.rst)) |
| top setup / hold, placed with its clock tree | 0 ps | -0.7 / +5.0 ps (estimated wires) | [top_placed](runs/top_placed.rst) |
| top setup after global routing | 0 ps | -405.3 ps, 9% of the die over capacity | [top_global_route](runs/top_global_route.rst) |
| clock skew across the block | at most 100 ps | 181 ps (top unrouted, estimated wires) | `make flat-timing` |
| skew between tiles of one half | at most 50 ps | 90 ps east, 222 ps west | `make flat-timing` |
| SLVT share, tile / top | at most 32% | 10.4% / 8.5% | `scripts/check_vt_share.py` on the final tile and the top's clock stage |
| tile utilization | 52% | 55.4% placed, 58.8% routed | [tile_placed_32](runs/tile_placed_32.rst), [tile_routed_32](runs/tile_routed_32.rst) |
| channels between tiles | at most 12 um | 12 um | `flow/sched_top/floorplan.tcl` |
| outline | about 1.8:1 | 371.7 x 211.4 um, 1.76:1 | `flow/sched_top/floorplan.tcl` |
| static IR drop in a tile at the workload's power | at most 0.4% | 0.30% VDD, 0.29% VSS | tile sign-off, run 2 |
| static IR drop of both levels at 1.25 times the peak power | at most 3% | not measured: the top is not routed | `make ir-report` |
| cells, tile / top / placed in all | about 26,000 / 16,000 / 224,000 | 26,418 / 30,362 / 241,706 | final tile, top's clock stage |
| RTL coverage, lines / branches | at least 90% | 100% / 98.9% | sign-off coverage |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 19 | sign-off mutants |

## What is closed and what is open

Closed:

- The specification, the interface specification, the review table and the reference model.
- The RTL of both levels at 32 entries a tile, and the testbench, whose ten runs pass against the
  model cycle by cycle with every figure met, with coverage and mutants over their bars.
- The tile, routed to GDS with its LEF and its slow, typical and fast timing views. Every sign-off
  check has passed on its current layout: all but the timing audit in the full run 2, and slack,
  clocks, sdc, constrained, exceptions and electrical in a run of their own with a longer
  time-out ([tile_signoff_32](runs/tile_signoff_32.rst)).
- The project's own checks: the clamp check on the synthesized and placed top (344 of 344
  outputs of tiles 4-7 clamped), the four-state power-down and reset runs, the scan shift
  simulation of all twenty chains, the cancel-bound probe, and the target checks.

Open, each listed in [signoff/pending](signoff/pending):

- Neither level is signed off. The tile's checks passed in two runs, not in one whole run, whose
  timing audit alone takes about 84 minutes a mode here.
- The top does not route. Global routing leaves 9% of the die over capacity, mostly in the west
  inner channel beside the north row, where the scoreboard's set and clear logic lands. Inner
  channels of 18 um nearly route but break the 12 um limit. The top's timing, skew, IR drop, DRC
  and LVS are therefore not judged.
- The clock skew between tiles of one half (222 ps in the west) and across the block (181 ps)
  is far over its budget in the top's first clock tree.

The RTL is not frozen yet.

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
| `make signoff` | both levels from a clean checkout to GDS, their sign-off runs and every own check (fails today at the top's routing) |

Build output goes to `build/`. Results of the runs that decided something are in
[runs/](runs/runs.rst), the verification plan in [doc/verification.rst](doc/verification.rst),
and the review of the plan in [doc/design_review.rst](doc/design_review.rst).
