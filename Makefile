# Scheduler build

.DEFAULT_GOAL := all

# Speed grade, named by its clock in MHz. The period of each grade stands in the constraints. A grade
# other than 850 builds in a folder of its own and signs off under configurations named after it.
GRADE ?= 850
GRADE_NAME := $(if $(filter 850,$(GRADE)),,-$(GRADE))
BUILD := build$(if $(GRADE_NAME),/grade_$(GRADE))
export CLOCK_GRADE := $(GRADE)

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
# SPEF that sign-off extracted from the routed layout, standalone constraints of each mode and the UPF.
# It copies what the flow and sign-off have built and resolves the constraints, and builds no layout
# or view, so a missing input stops it with the command that builds the input.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
# Sign-off's output; another export of the same layouts can stand in while a level's run is missing
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_LEVELS := sched_tile sched_top
HANDOFF_MODES := func func_voff scan_shift
HANDOFF_CORNERS := SS TT FF
handoff_view_SS := slow
handoff_view_TT := typical
handoff_view_FF := fast

# Inputs of a level from the flow and from sign-off
handoff_flow_inputs = $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/abstract/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(handoff_view_$(corner)).lib)
handoff_signoff_inputs = $(HANDOFF_SIGNOFF)/$(1)$(GRADE_NAME)/layout/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/$(1)$(GRADE_NAME)/parasitics/$(corner).spef)

.PHONY: handoff handoff-inputs handoff-views

handoff:
	@$(MAKE) --no-print-directory handoff-inputs
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory handoff-check

# Name every missing input and what builds it, and every view older than the layout it should come from
handoff-inputs:
	@missing=0; \
	$(foreach level,$(HANDOFF_LEVELS), \
	for file in $(BUILD)/$(level)/final.def $(call handoff_flow_inputs,$(level)); do \
	  [ -s $$file ] || { echo "handoff: missing $$file, which make $(level)-gds $(level)-abstract builds"; missing=$$((missing + 1)); }; \
	done; \
	for file in $(call handoff_signoff_inputs,$(level)); do \
	  [ -s $$file ] || { echo "handoff: missing $$file, which signoff run signoff/$(level)$(GRADE_NAME).toml writes"; missing=$$((missing + 1)); }; \
	done; \
	for file in $(call handoff_flow_inputs,$(level)) $(call handoff_signoff_inputs,$(level)); do \
	  [ ! -e $$file ] || [ ! $$file -ot $(BUILD)/$(level)/final.def ] \
	    || { echo "handoff: $$file is older than $(BUILD)/$(level)/final.def, so it is of an earlier layout"; missing=$$((missing + 1)); }; \
	done;) \
	for file in $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),constraints/$(level)_$(mode).sdc)) \
	  constraints/sched_top.upf $(sched_top_MACRO_LEFS) $(sched_top_MACRO_LIBS); do \
	  [ -s $$file ] || { echo "handoff: missing $$file"; missing=$$((missing + 1)); }; \
	done; \
	[ $$missing -eq 0 ] || { echo "handoff: $$missing inputs missing or stale, nothing handed off"; exit 1; }; \
	echo "handoff: every input of both levels is there"

# Copy a view under its hand-off name: $(1) copy, $(2) original.
# The flow's outputs are named by their absolute path, so that make goes by their dates without
# their rules, whose content stamps would run again any stage that changed since.
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	@cp $$< $$@.new && mv $$@.new $$@
	@echo "handoff: $$@ from $$<"

HANDOFF_FILES += $(1)
endef

$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/$(level).gds,$(abspath $(BUILD)/$(level)/final.gds))) \
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/$(level).lef,$(abspath $(BUILD)/$(level)/abstract/$(level).lef))) \
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/$(level).v,$(HANDOFF_SIGNOFF)/$(level)$(GRADE_NAME)/layout/final.v)) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib,$(abspath $(BUILD)/$(level)/abstract/$(level)_$(handoff_view_$(corner)).lib))) \
    $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef,$(HANDOFF_SIGNOFF)/$(level)$(GRADE_NAME)/parasitics/$(corner).spef))))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/sched_top/sched_top.upf,constraints/sched_top.upf))

# Standalone constraints of a mode: $(1) level, $(2) mode, $(3) LEF and $(4) slow Liberty of its blocks.
# The at_mean_arrival that the constraints take from sign-off resolves the port budgets' reference on
# the level's sign-off netlist and SS parasitics in openroad, as sign-off reads them, and its result is
# written into a copy. A second session reads the copy alone and must give the same constraints.
HANDOFF_OPENROAD = $(OPENROAD) -threads 4
handoff_sdc_env = HANDOFF_DESIGN=$(1) HANDOFF_SDC=constraints/$(1)_$(2).sdc HANDOFF_CORNER=SS \
  HANDOFF_LEFS="$(LEFS) $(3)" HANDOFF_LIBS="$(SLOW_LIBS) $(4)" HANDOFF_BLOCK_LIBS="$(4)" \
  HANDOFF_NETLIST=$(HANDOFF_SIGNOFF)/$(1)$(GRADE_NAME)/layout/final.v HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/$(1)$(GRADE_NAME)/parasitics/SS.spef \
  HANDOFF_SOURCE_READ=$(HANDOFF_WORK)/$(1)_$(2)_source_read.sdc

define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(wildcard constraints/$(1)_*.sdc) scripts/handoff_sdc.tcl \
  $(HANDOFF_SIGNOFF)/$(1)$(GRADE_NAME)/layout/final.v $(HANDOFF_SIGNOFF)/$(1)$(GRADE_NAME)/parasitics/SS.spef $(abspath $(3) $(4))
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	@for step in write check; do \
	  HANDOFF_STEP=$$$$step $(call handoff_sdc_env,$(1),$(2),$(3),$(4)) \
	  HANDOFF_OUTPUT=$(HANDOFF_WORK)/$(1)_$(2).sdc HANDOFF_OUTPUT_READ=$(HANDOFF_WORK)/$(1)_$(2)_read.sdc \
	  $$(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/logs/$(1)_$(2)_$$$$step.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/logs/$(1)_$(2)_$$$$step.log; exit 1; }; \
	  grep -a '^handoff:' $(HANDOFF_WORK)/logs/$(1)_$(2)_$$$$step.log; \
	done
	@cp $(HANDOFF_WORK)/$(1)_$(2).sdc $$@

HANDOFF_FILES += $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc
endef

$(foreach mode,$(HANDOFF_MODES), \
  $(eval $(call handoff_sdc,sched_tile,$(mode),,)) \
  $(eval $(call handoff_sdc,sched_top,$(mode),$(sched_top_MACRO_LEFS),$(sched_top_MACRO_LIBS))))

handoff-views: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

# Sign-off from a clean checkout: the tile to GDS, then the tile's sign-off run beside the top's
# layout, which needs only the tile's views, then the top's sign-off run and the project's own
# checks, and last the hand-off views with their check. Every step runs, each prints its wall
# time, and the last line counts those that failed.
SIGNOFF_CORES ?= 6
SIGNOFF_CHECKS := check-scripts check-clamps check-clamps-final-fault power-down power-down-netlist reset-x scan-shift probe flat-timing ir-report equivalence-final handoff
SIGNOFF_LOG_DIR := $(BUILD)/logs

.PHONY: equivalence-final
# Prove both levels' final netlists equal to their RTL, the top's with its tiles boxed
equivalence-final:
	$(MAKE) --no-print-directory sched_tile-equivalence EQUIV_STAGE=final EQUIV_DIR=$(BUILD)/equivalence/sched_tile_final
	$(MAKE) --no-print-directory sched_top-equivalence

.PHONY: signoff
# The steps stand in a script of their own, so that make -n signoff prints them and runs none
signoff:
	@SIGNOFF_NAME=$(GRADE_NAME) SIGNOFF_CORES=$(SIGNOFF_CORES) SIGNOFF_LOG_DIR=$(SIGNOFF_LOG_DIR) SIGNOFF_CHECKS="$(SIGNOFF_CHECKS)" scripts/signoff.sh
