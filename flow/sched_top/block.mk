# Top level

sched_top_RTL = rtl/sched_pkg.sv rtl/sched_clock_gate.sv rtl/sched_clock_mux.sv rtl/sched_reset_sync.sv \
  rtl/sched_dispatch.sv rtl/sched_scoreboard.sv rtl/sched_steer.sv rtl/sched_broadcast.sv \
  rtl/sched_credits.sv rtl/sched_config.sv rtl/sched_issue_out.sv rtl/sched_clamp.sv rtl/sched_top.sv
sched_top_SDC = constraints/sched_top_func.sdc

# Tile views, as the tile's flow writes them
sched_top_TILE_LEF ?= build/sched_tile/abstract/sched_tile.lef
sched_top_TILE_LIB ?= build/sched_tile/abstract/sched_tile_slow.lib

# Time and place the top with the tile as a hard block, its Liberty last since the first sets the units
sched_top_KIT_LIBS := $(SLOW_LIBS)
sched_top_KIT_LEFS := $(LEFS)
build/sched_top/%: SLOW_LIBS = $(sched_top_KIT_LIBS) $(sched_top_TILE_LIB)
build/sched_top/%: LEFS = $(sched_top_KIT_LEFS) $(sched_top_TILE_LEF)

sched_top_SETTINGS = $(SYNTH_SETTINGS) $(PNR_SETTINGS) $(VT_LIST) $(DONT_USE) \
  tile views $(shell cat $(sched_top_TILE_LEF) $(sched_top_TILE_LIB) 2>/dev/null | sha256sum | cut -c1-16)
sched_top_ENV = FLOW_DESIGN=sched_top FLOW_BLOCK_DIR=flow/sched_top FLOW_PLATFORM=$(PLATFORM_DIR) \
  FLOW_LEFS="$(LEFS)" FLOW_LIBS="$(SLOW_LIBS)" FLOW_SDC=$(sched_top_SDC) FLOW_DONT_USE="$(DONT_USE)"

.PHONY: sched_top sched_top-synth sched_top-stitch $(addprefix sched_top-,$(FLOW_STAGES)) sched_top-report sched_top-picture

# Synthesis
build/sched_top/synth.inputs: FORCE
	@flow/lib/stamp.sh $@ '$(sched_top_SETTINGS) $(SYNTH_DONT_USE)' $(sched_top_RTL) $(sched_top_SDC) tools/synth.tcl

build/sched_top/synth.v: build/sched_top/synth.inputs
	@test -f $(sched_top_TILE_LIB) -a -f $(sched_top_TILE_LEF) \
	  || { echo "flow: sched_top needs the tile's views, from make sched_tile-abstract CORNER=slow"; exit 1; }
	@echo "flow: sched_top synthesis"
	@mkdir -p build/sched_top/logs build/sched_top/reports
	@DESIGN=sched_top SYNTH_RTL="$(sched_top_RTL)" SYNTH_SDC=$(sched_top_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_NETLIST=$@.new \
	  $(SYNTH) > build/sched_top/logs/synth.log 2>&1 || { tail -40 build/sched_top/logs/synth.log; exit 1; }
	@mv $@.new $@
	@cp $(sched_top_SDC) build/sched_top/synth.sdc
	@python3 scripts/cell_count.py --lef $(LEFS) -- $@ | tee build/sched_top/reports/synth_cells.txt

sched_top-synth: build/sched_top/synth.v

# Stages of the library, but for the scan swap, which keeps the flops in their regions, and the
# stitch, which takes the top's own chains 16 to 19
$(eval $(call flow_stage,sched_top,floorplan,build/sched_top/synth.v))
$(eval $(call flow_stage,sched_top,powergrid,build/sched_top/floorplan.odb))
$(eval $(call flow_stage,sched_top,place_first,build/sched_top/scan.odb))
$(eval $(call flow_stage,sched_top,place_global,build/sched_top/stitch.odb))
$(eval $(call flow_stage,sched_top,resize,build/sched_top/place_global.odb))
$(eval $(call flow_stage,sched_top,placed,build/sched_top/resize.odb))

# $(1) stage, $(2) input file
define top_stage
build/sched_top/$(1).inputs: $(2) FORCE
	@flow/lib/stamp.sh $$@ '$$(sched_top_SETTINGS)' $(2) flow/lib/common.tcl \
	  flow/sched_top/$(1).tcl flow/sched_top/setup.tcl $$(sched_top_SDC)

build/sched_top/$(1).odb: build/sched_top/$(1).inputs
	@echo "flow: sched_top $(1)"
	@$$(sched_top_ENV) FLOW_INPUT=$(2) FLOW_OUTPUT=build/sched_top/$(1) \
	  $$(PNR) flow/sched_top/$(1).tcl > build/sched_top/logs/$(1).log 2>&1 \
	  || { tail -40 build/sched_top/logs/$(1).log; exit 1; }
	@grep -h '^flow:' build/sched_top/logs/$(1).log || true

sched_top-$(1): build/sched_top/$(1).odb
endef
$(eval $(call top_stage,scan,build/sched_top/powergrid.odb))
$(eval $(call top_stage,stitch,build/sched_top/place_first.odb))

sched_top: build/sched_top/placed.odb

# Timing and area after placement
build/sched_top/report.inputs: build/sched_top/placed.odb FORCE
	@flow/lib/stamp.sh $@ '$(sched_top_SETTINGS)' build/sched_top/placed.odb flow/lib/common.tcl flow/lib/report.tcl \
	  flow/sched_top/setup.tcl flow/sched_top/report.tcl $(sched_top_SDC)

build/sched_top/reports/placed_timing.txt: build/sched_top/report.inputs
	@echo "flow: sched_top report"
	@mkdir -p build/sched_top/reports
	@$(sched_top_ENV) FLOW_INPUT=build/sched_top/placed.odb $(PNR) flow/lib/report.tcl > $@.new 2>&1 \
	  || { tail -40 $@.new; exit 1; }
	@mv $@.new $@
	@grep -h '^flow:' $@

sched_top-report: build/sched_top/reports/placed_timing.txt

# Picture of the placed top
doc/images/sched_top_placed.png: build/sched_top/placed.def flow/sched_top/picture.tcl
	@echo "flow: sched_top picture"
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(sched_top_KIT_LEFS) $(sched_top_TILE_LEF)" FLOW_INPUT=$< \
	  FLOW_OUTPUT=$@ FLOW_RESOLUTION=0.3 \
	  $(OPENROAD) flow/sched_top/picture.tcl > build/sched_top/logs/picture.log 2>&1
	@test -s $@ || { tail -20 build/sched_top/logs/picture.log; exit 1; }

sched_top-picture: doc/images/sched_top_placed.png

# Bump feed points for the sign-off configuration, written from the grid into the committed file
.PHONY: sched_top-bumps
sched_top-bumps: build/sched_top/powergrid.odb
	@$(sched_top_ENV) FLOW_INPUT=build/sched_top/powergrid.odb FLOW_OUTPUT=flow/sched_top/bumps.toml \
	  $(PNR) flow/sched_top/bumps.tcl > build/sched_top/logs/bumps.log 2>&1 \
	  || { tail -40 build/sched_top/logs/bumps.log; exit 1; }
	@grep -h '^flow:' build/sched_top/logs/bumps.log
