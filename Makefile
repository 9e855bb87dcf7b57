# Scheduler build

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/lib/flow.mk
include flow/sched_tile/block.mk
-include flow/sched_top/block.mk
include tools/equivalence.mk
include tb/bench.mk
include tests/power/power.mk
include tests/probe/probe.mk
include tests/scan/scan.mk
include scripts/checks.mk
include ci/ci.mk

.PHONY: all
all: sched_tile

# Check scripts, each seen to pass on a good case and to fail on a bad one
CASES := tests/cases
CASE_LEFS = $(LEFS) $(CASES)/check_block.lef
pass = echo "check-scripts: $(1) on $(2) should pass"; python3 scripts/$(1).py $(CASES)/$(2) $(3) --lef $(CASE_LEFS)
fail = echo "check-scripts: $(1) on $(2) should fail"; python3 scripts/$(1).py $(CASES)/$(2) $(3) --lef $(CASE_LEFS); test $$? -eq 1
FLOORPLAN_CASE = --targets $(CASES)/check_targets.toml --settings $(CASES)/check_setup.tcl

.PHONY: check-scripts
check-scripts:
	@$(call pass,check_vt_share,check_tile_good.def)
	@$(call fail,check_vt_share,check_tile_slvt_bad.def)
	@$(call pass,check_utilization,check_tile_good.def)
	@$(call fail,check_utilization,check_tile_sparse_bad.def)
	@$(call pass,check_channels,check_top_good.def,--instances 'u_block_*')
	@$(call fail,check_channels,check_top_wide_bad.def,--instances 'u_block_*')
	@$(call pass,check_floorplan,check_tile_good.def,$(FLOORPLAN_CASE))
	@$(call fail,check_floorplan,check_tile_pins_bad.def,$(FLOORPLAN_CASE))
	@$(call fail,check_floorplan,check_tile_chain_bad.def,$(FLOORPLAN_CASE))
	@echo "check-scripts: every check passed its good case and failed its bad one"

# Hand-off views of both levels: GDS, LEF and Liberty of each corner from the flow, the netlist and
# SPEF that sign-off extracted from the routed layout, the constraints of each mode and the UPF.
# It copies what the flow and sign-off have built, and builds nothing.
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typical fast

handoff_level = mkdir -p $(HANDOFF_DIR)/$(1) && \
	cp build/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds && cp build/$(1)/abstract/$(1).lef $(HANDOFF_DIR)/$(1)/ && \
	for corner in $(HANDOFF_CORNERS); do cp build/$(1)/abstract/$(1)_$$corner.lib $(HANDOFF_DIR)/$(1)/ || exit 1; done && \
	cp build/signoff/$(1)/layout/final.v $(HANDOFF_DIR)/$(1)/$(1).v && \
	for corner in SS TT FF; do cp build/signoff/$(1)/parasitics/$$corner.spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef || exit 1; done && \
	cp constraints/$(1)_*.sdc $(HANDOFF_DIR)/$(1)/ && \
	echo "handoff: $(1) in $(HANDOFF_DIR)/$(1)"

.PHONY: handoff
handoff:
	@test -s build/signoff/sched_tile/layout/final.v && test -s build/signoff/sched_top/layout/final.v \
	  || { echo "handoff: the netlists and SPEF come from each level's sign-off run, which is missing"; exit 1; }
	@$(call handoff_level,sched_tile)
	@$(call handoff_level,sched_top)
	@cp constraints/sched_top.upf $(HANDOFF_DIR)/sched_top/
	@ls $(HANDOFF_DIR)/*

# Sign-off from a clean checkout: the tile to GDS, then the tile's sign-off run beside the top's
# layout, which needs only the tile's views, then the top's sign-off run and the project's own
# checks. Every step runs, each prints its wall time, and the last line counts those that failed.
SIGNOFF_CORES ?= 6
SIGNOFF_CHECKS := check-scripts check-clamps check-clamps-placed power-down reset-x scan-shift probe flat-timing ir-report
SIGNOFF_LOG_DIR := build/logs

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOG_DIR); \
	failed=0; \
	start=$$(date +%s); \
	echo "signoff: $(MAKE) sched_tile-gds sched_tile-abstract"; \
	$(MAKE) sched_tile-gds sched_tile-abstract || { echo "signoff: failed: the tile's layout"; failed=$$((failed + 1)); }; \
	echo "signoff: the tile's sign-off run beside the top's layout"; \
	signoff run signoff/sched_tile.toml -j $(SIGNOFF_CORES) > $(SIGNOFF_LOG_DIR)/signoff_sched_tile.log 2>&1 & tile_run=$$!; \
	$(MAKE) sched_top-gds || { echo "signoff: failed: the top's layout"; failed=$$((failed + 1)); }; \
	echo "signoff: the top's layout done after $$(( ($$(date +%s) - start) / 60 )) min"; \
	wait $$tile_run || { echo "signoff: failed: the tile's sign-off run"; failed=$$((failed + 1)); }; \
	tail -1 $(SIGNOFF_LOG_DIR)/signoff_sched_tile.log; \
	echo "signoff: the tile's sign-off run done after $$(( ($$(date +%s) - start) / 60 )) min"; \
	for step in "signoff run signoff/sched_top.toml -j $(SIGNOFF_CORES)" \
	            $(foreach check,$(SIGNOFF_CHECKS),"$(MAKE) $(check)"); do \
	  echo "signoff: $$step"; \
	  $$step || { echo "signoff: failed: $$step"; failed=$$((failed + 1)); }; \
	  echo "signoff: done after $$(( ($$(date +%s) - start) / 60 )) min"; \
	done; \
	echo "signoff: $$failed steps failed in $$(( ($$(date +%s) - start) / 60 )) min"; \
	test $$failed -eq 0
