# Top level

sched_top_RTL = rtl/sched_pkg.sv rtl/sched_clock_gate.sv rtl/sched_clock_mux.sv rtl/sched_reset_sync.sv \
  rtl/sched_dispatch.sv rtl/sched_scoreboard.sv rtl/sched_steer.sv rtl/sched_lane.sv rtl/sched_lane_match.sv rtl/sched_broadcast.sv \
  rtl/sched_credits.sv rtl/sched_config.sv rtl/sched_issue_out.sv rtl/sched_clamp.sv rtl/sched_top.sv
sched_top_SDC = constraints/sched_top_func.sdc

# The tile as a hard block, by the views of the tile's flow
sched_top_TILE_LEF ?= $(BUILD)/sched_tile/abstract/sched_tile.lef
sched_top_TILE_LIB ?= $(BUILD)/sched_tile/abstract/sched_tile_slow.lib
sched_top_TILE_FAST_LIB ?= $(BUILD)/sched_tile/abstract/sched_tile_fast.lib
sched_top_TILE_TYPICAL_LIB ?= $(BUILD)/sched_tile/abstract/sched_tile_typical.lib
sched_top_MACRO_LEFS = $(sched_top_TILE_LEF)
sched_top_MACRO_LIBS = $(sched_top_TILE_LIB)
sched_top_MACRO_FAST_LIBS = $(sched_top_TILE_FAST_LIB)
sched_top_MACRO_TYPICAL_LIBS = $(sched_top_TILE_TYPICAL_LIB)
sched_top_MACRO_GDS = $(BUILD)/sched_tile/final.gds

# First placement that places the dispatch pins again over their cells
sched_top_SCRIPT_place_first = flow/sched_top/place_first.tcl

# Scan swap that keeps each flop in its floorplan region, and a stitch of the top's own chains 16 to 19
sched_top_SCRIPT_scan = flow/sched_top/scan.tcl
sched_top_SCRIPT_stitch = flow/sched_top/stitch.tcl

# Legalization without the floorplan's regions, once global placement has followed them
sched_top_SCRIPT_placed = flow/sched_top/place_detail.tcl

# Global routing without the design repair, whose buffers for the router's own edge rule cost setup
sched_top_SCRIPT_global_route = flow/sched_top/global_route.tcl

# Recovery of area and power on the global routes, before the detailed route
sched_top_SCRIPT_recover = flow/sched_top/recover.tcl

# Picture of the routed top, coarse enough to stay small
sched_top_ROUTED_PICTURE_RESOLUTION = 0.6

# At 950 MHz the repairs buy period at a higher price of area and effort, since at global route they
# missed by over 4% and were taken back, and the clamped scan outputs are buffered before the clock
# tree, whose repair they otherwise derail. The routed top repairs setup to 15 ps, because flat
# timing, which sees the tiles' own clock loads, read the top's paths up to 12 ps worse than its
# sign-off, and the last hold misses to 8 ps (record "950 MHz grade").
sched_top_SET_950 := repair_effort=high repair_area_per_period=15 early_scan_out_buffers=1 eco_timing_repair=1 \
  eco_setup_margin=15 eco_hold_margin=8

$(eval $(call flow_block,sched_top))

# Picture of the placed top, shaded by placement density
.PHONY: sched_top-density-picture
doc/images/sched_top$(GRADE_NAME)_density.png: $(BUILD)/sched_top/placed.def flow/sched_top/picture.tcl
	@echo "flow: sched_top density picture"
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(LEFS) $(sched_top_MACRO_LEFS)" FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  FLOW_RESOLUTION=0.3 $(OPENROAD) flow/sched_top/picture.tcl > $(BUILD)/sched_top/logs/density_picture.log 2>&1
	@test -s $@ || { tail -20 $(BUILD)/sched_top/logs/density_picture.log; exit 1; }

sched_top-density-picture: doc/images/sched_top$(GRADE_NAME)_density.png

# Bump feed points for the sign-off configuration, written from the grid into the committed file
.PHONY: sched_top-bumps
sched_top-bumps: $(BUILD)/sched_top/powergrid.odb
	@flock $(BUILD)/sched_top/.lock env $(sched_top_ENV) FLOW_INPUT=$(BUILD)/sched_top/powergrid.odb \
	  FLOW_OUTPUT=flow/sched_top/bumps.toml $(PNR) flow/sched_top/bumps.tcl > $(BUILD)/sched_top/logs/bumps.log 2>&1 \
	  || { tail -40 $(BUILD)/sched_top/logs/bumps.log; exit 1; }
	@grep -h '^flow:' $(BUILD)/sched_top/logs/bumps.log

# Picture of the final top without metal, its cells shaded by the part of the floorplan that holds them
.PHONY: sched_top-parts-picture
doc/images/sched_top$(GRADE_NAME)_parts.png: $(BUILD)/sched_top/final.def flow/sched_top/parts_picture.py
	@echo "flow: sched_top parts picture"
	@mkdir -p doc/images
	@$(PYTHON_EXE) flow/sched_top/parts_picture.py --def $< --lef $(LEFS) $(sched_top_MACRO_LEFS) --output $@

sched_top-parts-picture: doc/images/sched_top$(GRADE_NAME)_parts.png

# The router's markers of the top set against the power vias, cells and tiles under them
.PHONY: sched_top-route-markers
sched_top-route-markers: $(BUILD)/sched_top/route.def
	@echo "flow: sched_top route markers"
	@MARKERS_LEFS="$(LEFS) $(sched_top_MACRO_LEFS)" MARKERS_DEF=$< MARKERS_OUTPUT=$(BUILD)/sched_top/markers \
	  $(OPENROAD) scripts/route_markers.tcl > $(BUILD)/sched_top/logs/route_markers.log 2>&1 \
	  || { tail -20 $(BUILD)/sched_top/logs/route_markers.log; exit 1; }
	@python3 scripts/route_markers.py $(BUILD)/sched_top/reports/route_drc.rpt $(BUILD)/sched_top/markers

# Buffers, inverters and delay cells of the final top by the step that inserted them, the net class
# that they serve and their part of the floorplan, with their power where sign-off has run
.PHONY: sched_top-buffer-trace sched_top-buffer-trace-bad
BUFFER_TRACE_POWER ?= $(wildcard build/signoff/sched_top$(GRADE_NAME)/power/instances.tsv)
buffer_trace = python3 scripts/buffer_trace.py --lef $(LEFS) $(sched_top_MACRO_LEFS) --build $(BUILD)/sched_top

sched_top-buffer-trace: $(BUILD)/sched_top/final.def
	@mkdir -p $(BUILD)/sched_top/reports
	@$(buffer_trace) $(if $(BUFFER_TRACE_POWER),--power $(BUFFER_TRACE_POWER)) --output $(BUILD)/sched_top/reports/buffer_trace.rst

# The trace of a copy of the final top whose hold buffers have new names, which no stage holds, must fail
sched_top-buffer-trace-bad: $(BUILD)/sched_top/final.def
	@mkdir -p $(BUILD)/sched_top/trace_bad
	@echo "trace: final.def with tests/cases/buffer_trace_bad.sed applied, should fail"
	@sed -f tests/cases/buffer_trace_bad.sed $(BUILD)/sched_top/final.def > $(BUILD)/sched_top/trace_bad/final.def
	@$(buffer_trace) --final $(BUILD)/sched_top/trace_bad/final.def > $(BUILD)/sched_top/trace_bad/trace.log; \
	status=$$?; \
	grep -a '^trace: \(FAIL\|PASS\)' $(BUILD)/sched_top/trace_bad/trace.log; \
	test $$status -eq 1 && grep -aq '^trace: FAIL buffer stray[0-9]* is in no stage' $(BUILD)/sched_top/trace_bad/trace.log
