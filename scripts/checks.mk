# Flat timing and IR drop of the block

FLAT_DIR := $(BUILD)/flat
FLAT_MODES := func func_voff scan_shift
FLAT_CORNERS := SS FF
FLAT_PHYSICAL_CELLS := TAPCELL_ASAP7_75t_R $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
FLAT_LIBS_SS = $(SLOW_LIBS)
FLAT_LIBS_FF = $(FAST_LIBS)
# Sign-off's runs, whose netlists and parasitics the flat run takes where they exist
FLAT_SIGNOFF ?= build/signoff
# The wakeup loop's data rows, as a fraction of each grade's period
FLAT_LOOP_ROWS_850 := 0.86
FLAT_LOOP_ROWS_950 := 0.84

.PHONY: flat-inputs flat-timing flat-timing-bad ir-report ir-report-bad handoff-sdc-bad handoff-check handoff-check-bad

# $(1) level, $(2) its flow stages from the first that has a clock tree, $(3) views of its blocks.
# A level's sign-off netlist and parasitics are taken where they exist, else the latest stage of its
# flow is written as a netlist with wires extracted from its routes or estimated. A stage older than
# the one before it is left over from an earlier run and is passed by.
define flat_level
	@signoff=$(FLAT_SIGNOFF)/$(1)$(GRADE_NAME); \
	if [ -s $$signoff/layout/final.v ] && [ -s $$signoff/parasitics/SS.spef ] && [ -s $$signoff/parasitics/FF.spef ]; then \
	  printf '%s\n' "$(1)_netlist=$$signoff/layout/final.v" "$(1)_spef_SS=$$signoff/parasitics/SS.spef" \
	    "$(1)_spef_FF=$$signoff/parasitics/FF.spef" "$(1)_kind=signoff" > $(FLAT_DIR)/$(1).inputs; \
	else \
	  database=; \
	  for stage in $(2); do \
	    file=$(BUILD)/$(1)/$$stage.odb; \
	    if [ -f $$file ] && { [ -z "$$database" ] || [ ! $$file -ot $$database ]; }; then database=$$file; last=$$stage; fi; \
	  done; \
	  [ -n "$$database" ] || { echo "flat: $(1) has neither a sign-off netlist nor a database with a clock tree"; exit 2; }; \
	  case $$last in route|eco|final) kind=extracted;; global_route) kind=global_routing;; *) kind=placement;; esac; \
	  echo "flat: $(1) netlist from $$database, parasitics $$kind"; \
	  FLAT_LIBS="$(SLOW_LIBS) $(3)" FLAT_DB=$$database FLAT_SETUP=flow/$(1)/setup.tcl FLAT_PHYSICAL_CELLS="$(FLAT_PHYSICAL_CELLS)" \
	    FLAT_NETLIST=$(FLAT_DIR)/$(1).v FLAT_SPEF=$(FLAT_DIR)/$(1).spef FLAT_PARASITICS=$$kind FLOW_PLATFORM=$(PLATFORM_DIR) \
	    $(PNR) scripts/flat_netlist.tcl > $(FLAT_DIR)/logs/$(1)_netlist.log 2>&1 \
	    || { tail -20 $(FLAT_DIR)/logs/$(1)_netlist.log; exit 2; }; \
	  printf '%s\n' "$(1)_netlist=$(FLAT_DIR)/$(1).v" "$(1)_spef_SS=$(FLAT_DIR)/$(1).spef" \
	    "$(1)_spef_FF=$(FLAT_DIR)/$(1).spef" "$(1)_kind=$$kind" "$(1)_database=$$database" > $(FLAT_DIR)/$(1).inputs; \
	fi; \
	sed 's/^/flat: /' $(FLAT_DIR)/$(1).inputs
endef

# Netlists and parasitics of both levels
flat-inputs:
	@mkdir -p $(FLAT_DIR)/logs
	$(call flat_level,sched_tile,clock global_route route eco final,)
	$(call flat_level,sched_top,clock global_route route eco final,$(sched_top_MACRO_LIBS))

# Flat timing and skew of every mode at both corners, one corner a session
flat-timing: flat-inputs
	@. $(FLAT_DIR)/sched_tile.inputs; . $(FLAT_DIR)/sched_top.inputs; \
	libs_SS="$(FLAT_LIBS_SS)"; libs_FF="$(FLAT_LIBS_FF)"; worst=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    echo "flat: timing $$mode at $$corner"; \
	    eval libs=\$$libs_$$corner tile_spef=\$$sched_tile_spef_$$corner top_spef=\$$sched_top_spef_$$corner; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SDC=constraints/sched_top_$$mode.sdc \
	      FLAT_LOOP_ROWS=$(FLAT_LOOP_ROWS_$(GRADE)) \
	      FLAT_TILE_NETLIST=$$sched_tile_netlist FLAT_TILE_SPEF=$$tile_spef \
	      FLAT_TOP_NETLIST=$$sched_top_netlist FLAT_TOP_SPEF=$$top_spef FLAT_TOP_PARASITICS=$$sched_top_kind \
	      FLAT_ARRIVALS=$(FLAT_DIR)/arrivals_$${mode}_$$corner.txt \
	      $(PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/logs/$${mode}_$$corner.log 2>&1; \
	    status=$$?; \
	    grep -a '^flat: ' $(FLAT_DIR)/logs/$${mode}_$$corner.log > $(FLAT_DIR)/$${mode}_$$corner.txt; \
	    grep -aE '^flat: (PASS|FAIL|.* worst|.* skew|.* enters)' $(FLAT_DIR)/$${mode}_$$corner.txt; \
	    grep -aqE '^flat: (PASS|FAIL) '$$mode $(FLAT_DIR)/$${mode}_$$corner.txt || { tail -5 $(FLAT_DIR)/logs/$${mode}_$$corner.log; status=2; }; \
	    [ $$status -le $$worst ] || worst=$$status; \
	  done; \
	done; \
	grep -ah '^flat: \(PASS\|FAIL\) [a-z_]* [SF][SF]' $(FLAT_DIR)/*_[SF][SF].txt; \
	exit $$worst

# The flat run on a copy of the tile's parasitics without one net, which must fail
flat-timing-bad: flat-inputs
	@mkdir -p $(FLAT_DIR)/bad
	@. $(FLAT_DIR)/sched_tile.inputs; . $(FLAT_DIR)/sched_top.inputs; \
	echo "flat: func at SS with tests/cases/flat_spef_bad.awk applied to $$sched_tile_spef_SS, should fail"; \
	awk -f tests/cases/flat_spef_bad.awk $$sched_tile_spef_SS > $(FLAT_DIR)/bad/sched_tile_SS.spef; \
	FLAT_MODE=func FLAT_CORNER=SS FLAT_LIBS="$(FLAT_LIBS_SS)" FLAT_SDC=constraints/sched_top_func.sdc \
	  FLAT_LOOP_ROWS=$(FLAT_LOOP_ROWS_$(GRADE)) \
	  FLAT_TILE_NETLIST=$$sched_tile_netlist FLAT_TILE_SPEF=$(FLAT_DIR)/bad/sched_tile_SS.spef \
	  FLAT_TOP_NETLIST=$$sched_top_netlist FLAT_TOP_SPEF=$$sched_top_spef_SS FLAT_TOP_PARASITICS=$$sched_top_kind \
	  FLAT_ARRIVALS=$(FLAT_DIR)/bad/arrivals.txt \
	  $(PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/bad/func_SS.log 2>&1; \
	status=$$?; \
	grep -a '^flat: .*parasitics' $(FLAT_DIR)/bad/func_SS.log; \
	test $$status -eq 1 && grep -aq '^flat: FAIL drivers without parasitics' $(FLAT_DIR)/bad/func_SS.log

# Static drop at 1.25 times the peak power, from both levels' sign-off reports
IR_TILE_REPORT ?= build/signoff/sched_tile$(GRADE_NAME)/report.json
IR_TOP_REPORT ?= build/signoff/sched_top$(GRADE_NAME)/report.json

ir-report:
	@python3 scripts/ir_report.py --tile $(IR_TILE_REPORT) --top $(IR_TOP_REPORT)

# The IR report passes the tile's copied report and fails the copy with a raised drop
ir_case = echo "ir-report-bad: $(1) with ir_top_case.json should $(2)"; \
	python3 scripts/ir_report.py --tile tests/cases/$(1) --top tests/cases/ir_top_case.json; \
	test $$? -eq $(if $(filter pass,$(2)),0,1)

ir-report-bad:
	@$(call ir_case,ir_tile_good.json,pass)
	@$(call ir_case,ir_tile_bad.json,fail)

# The comparison of a standalone copy with its source, on a copy of the tile's whose reference is moved
# to another register, which must fail
HANDOFF_SDC_BAD = $(HANDOFF_WORK)/bad/sched_tile_func.sdc

handoff-sdc-bad:
	@test -s $(HANDOFF_DIR)/sched_tile/sched_tile_func.sdc || { echo "handoff-sdc-bad: make handoff first"; exit 2; }
	@mkdir -p $(dir $(HANDOFF_SDC_BAD))
	@echo "handoff-sdc-bad: sched_tile_func.sdc with its reference moved to reset\$$_DFF_P_/CLK, should fail"
	@sed 's|-reference_pin \[get_pins {[^}]*}\]|-reference_pin [get_pins {reset$$_DFF_P_/CLK}]|' \
	  $(HANDOFF_DIR)/sched_tile/sched_tile_func.sdc > $(HANDOFF_SDC_BAD)
	@grep -q 'reset\$$_DFF_P_/CLK' $(HANDOFF_SDC_BAD)
	@HANDOFF_STEP=check $(call handoff_sdc_env,sched_tile,func,,) HANDOFF_OUTPUT=$(HANDOFF_SDC_BAD) \
	  HANDOFF_OUTPUT_READ=$(basename $(HANDOFF_SDC_BAD))_read.sdc \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(basename $(HANDOFF_SDC_BAD)).log 2>&1; \
	status=$$?; \
	grep -a '^handoff:' $(basename $(HANDOFF_SDC_BAD)).log; \
	test $$status -eq 1 && grep -aq '^handoff: FAIL .* lines other than' $(basename $(HANDOFF_SDC_BAD)).log

# Timing of the handed-off top at SS from a hand-off folder alone: $(1) folder, $(2) log.
# The run's status goes through a file, so that its progress can show while it runs.
handoff_check = ( HANDOFF_LIBS="$(SLOW_LIBS)" HANDOFF_BLOCK_LIBS=$(1)/sched_tile/sched_tile_SS.lib \
	  HANDOFF_NETLIST=$(1)/sched_top/sched_top.v HANDOFF_SPEF=$(1)/sched_top/sched_top_SS.spef \
	  HANDOFF_SDC=$(1)/sched_top/sched_top_func.sdc sta -no_init -no_splash -threads 4 -exit scripts/handoff_timing.tcl; \
	  echo $$? > $(2).status ) 2>&1 | tee $(2) | grep -a --line-buffered '^handoff-check:'; \
	status=$$(cat $(2).status)

handoff-check:
	@mkdir -p $(HANDOFF_WORK)/logs
	@$(call handoff_check,$(HANDOFF_DIR),$(HANDOFF_WORK)/logs/check.log); exit $$status

# The same run on copies of the hand-off folder with one view missing or wrong, each of which must fail
HANDOFF_BAD = $(HANDOFF_WORK)/bad
handoff_bad = rm -rf $(HANDOFF_BAD)/$(1) && mkdir -p $(HANDOFF_BAD)/$(1) && cp -rs $(abspath $(HANDOFF_DIR))/. $(HANDOFF_BAD)/$(1)/ && \
	echo "handoff-check-bad: $(2), should fail with $(3)"

handoff-check-bad:
	@test -s $(HANDOFF_DIR)/sched_top/sched_top_func.sdc || { echo "handoff-check-bad: make handoff first"; exit 2; }
	@$(call handoff_bad,no_tile_lib,the tile's Liberty removed,cannot read); \
	rm $(HANDOFF_BAD)/no_tile_lib/sched_tile/sched_tile_SS.lib; \
	$(call handoff_check,$(HANDOFF_BAD)/no_tile_lib,$(HANDOFF_BAD)/no_tile_lib.log); \
	test $$status -eq 2 && grep -aq '^handoff-check: FAIL cannot read .*sched_tile_SS.lib' $(HANDOFF_BAD)/no_tile_lib.log
	@$(call handoff_bad,top_lib,the top's Liberty in place of the tile's,unlinked cells); \
	ln -sf $(abspath $(HANDOFF_DIR))/sched_top/sched_top_SS.lib $(HANDOFF_BAD)/top_lib/sched_tile/sched_tile_SS.lib; \
	$(call handoff_check,$(HANDOFF_BAD)/top_lib,$(HANDOFF_BAD)/top_lib.log); \
	test $$status -eq 1 && grep -aq '^handoff-check: FAIL unlinked cells: u_tile_' $(HANDOFF_BAD)/top_lib.log
	@$(call handoff_bad,no_cpl_delay,the constraints without the completion inputs' delays,unconstrained endpoints); \
	grep -v 'cpl_valid\* cpl_tag\*' $(HANDOFF_DIR)/sched_top/sched_top_func.sdc > $(HANDOFF_BAD)/no_cpl_delay/sched_top/sched_top_func.sdc.new; \
	mv $(HANDOFF_BAD)/no_cpl_delay/sched_top/sched_top_func.sdc.new $(HANDOFF_BAD)/no_cpl_delay/sched_top/sched_top_func.sdc; \
	$(call handoff_check,$(HANDOFF_BAD)/no_cpl_delay,$(HANDOFF_BAD)/no_cpl_delay.log); \
	test $$status -eq 1 && grep -aq '^handoff-check: FAIL unconstrained endpoints' $(HANDOFF_BAD)/no_cpl_delay.log
	@echo "handoff-check-bad: every bad hand-off folder failed as it should"

# Clock spread at the registers that the dispatch and completion inputs reach, against the port
# budgets' reference, at FF and SS, one corner a session
SPREAD_STAGE ?= final
SPREAD_DB = $(BUILD)/sched_top/$(SPREAD_STAGE).odb
spread_parasitics = $(if $(filter route eco final,$(1)),extracted,$(if $(filter global_route,$(1)),global_routing,placement))
spread_libs_FF = $(FAST_LIBS) $(sched_top_MACRO_FAST_LIBS)
spread_libs_SS = $(SLOW_LIBS) $(sched_top_MACRO_LIBS)
spread_run = SPREAD_CORNER=$(1) SPREAD_DB=$(SPREAD_DB) SPREAD_SDC=$(sched_top_SDC) \
	  SPREAD_PARASITICS=$(call spread_parasitics,$(SPREAD_STAGE)) FLOW_PLATFORM=$(PLATFORM_DIR) \
	  SPREAD_LEFS="$(LEFS) $(sched_top_MACRO_LEFS)" SPREAD_LIBS="$(spread_libs_$(1))" \
	  $(PNR) scripts/input_clock_spread.tcl > $(BUILD)/sched_top/reports/input_spread_$(1).txt 2>&1; \
	status=$$?; \
	grep -a '^spread:' $(BUILD)/sched_top/reports/input_spread_$(1).txt; \
	exit $$status

.PHONY: sched_top-input-spread
sched_top-input-spread:
	@test -s $(SPREAD_DB) || { echo "spread: FAIL no $(SPREAD_DB)"; exit 2; }
	@mkdir -p $(BUILD)/sched_top/reports
	@$(call spread_run,FF)
	@$(call spread_run,SS)

# Switched capacitance of the dispatch register's broadcast to the write lanes, from a final layout
# and the activity, parasitics and power of a sign-off power run on it
.PHONY: sched_top-broadcast-estimate sched_top-broadcast-estimate-bad
BROADCAST_LAYOUT ?= $(BUILD)/sched_top/final.def
BROADCAST_SIGNOFF ?= build/signoff/sched_top$(GRADE_NAME)
BROADCAST_SPEF ?= $(BROADCAST_SIGNOFF)/parasitics/TT.spef
BROADCAST_ACTIVITY ?= $(BROADCAST_SIGNOFF)/activity/activity.tcl
BROADCAST_POWER ?= $(BROADCAST_SIGNOFF)/power/instances.tsv
BROADCAST_VECTORS ?= tests/cases/workload.vec
BROADCAST_RUN ?=
BROADCAST_DIR ?= $(BUILD)/sched_top/reports
BROADCAST_LIBS = $(TYPICAL_LIBS) $(sched_top_MACRO_TYPICAL_LIBS)
broadcast_trees = ESTIMATE_LEFS="$(LEFS) $(sched_top_MACRO_LEFS)" ESTIMATE_LIBS="$(BROADCAST_LIBS)" \
  ESTIMATE_DEF=$(BROADCAST_LAYOUT) ESTIMATE_SPEF=$(BROADCAST_SPEF) ESTIMATE_ACTIVITY=$(1) ESTIMATE_OUTPUT=$(2) \
  $(OPENROAD) scripts/broadcast_estimate.tcl

# The layout's files are named, not made, so that the estimate never starts the flow
sched_top-broadcast-estimate:
	@mkdir -p $(BROADCAST_DIR)
	@echo "estimate: broadcast trees of $(BROADCAST_LAYOUT)"
	@$(call broadcast_trees,$(BROADCAST_ACTIVITY),$(BROADCAST_DIR)/broadcast_trees.txt) \
	  > $(BROADCAST_DIR)/broadcast_trees.log 2>&1; \
	status=$$?; \
	grep -a '^estimate:' $(BROADCAST_DIR)/broadcast_trees.log; \
	test $$status -eq 0 || { grep -aq '^estimate: FAIL' $(BROADCAST_DIR)/broadcast_trees.log \
	  || tail -5 $(BROADCAST_DIR)/broadcast_trees.log; exit 1; }
	@python3 scripts/broadcast_estimate.py --trees $(BROADCAST_DIR)/broadcast_trees.txt --activity $(BROADCAST_ACTIVITY) \
	  --power $(BROADCAST_POWER) --vectors $(BROADCAST_VECTORS) \
	  --liberty $(filter %INVBUF_RVT_TT_nldm_220122.lib.gz,$(TYPICAL_LIBS)) --run "$(BROADCAST_RUN)" \
	  --output $(BROADCAST_DIR)/broadcast_estimate.rst

# The estimate on a copy of the activity without the dispatch register's pins must fail
sched_top-broadcast-estimate-bad:
	@mkdir -p $(BUILD)/sched_top/estimate_bad
	@echo "estimate: $(BROADCAST_ACTIVITY) without the lines of u_dispatch.op, should fail"
	@grep -v '^set "::so::activity(u_dispatch\.op' $(BROADCAST_ACTIVITY) > $(BUILD)/sched_top/estimate_bad/activity.tcl
	@$(call broadcast_trees,$(BUILD)/sched_top/estimate_bad/activity.tcl,$(BUILD)/sched_top/estimate_bad/trees.txt) \
	  > $(BUILD)/sched_top/estimate_bad/estimate.log 2>&1; \
	status=$$?; \
	grep -a '^estimate: \(FAIL\|PASS\)' $(BUILD)/sched_top/estimate_bad/estimate.log; \
	test $$status -eq 1 && grep -aq '^estimate: FAIL pin u_dispatch\.op.* has no activity' $(BUILD)/sched_top/estimate_bad/estimate.log

# The spread on constraints whose port budgets count from the clock's edge, with no reference
# register, must fail
.PHONY: sched_top-input-spread-bad
sched_top-input-spread-bad:
	@test -s $(SPREAD_DB) || { echo "spread: FAIL no $(SPREAD_DB)"; exit 2; }
	@mkdir -p $(BUILD)/sched_top/spread_bad
	@echo "spread: $(sched_top_SDC) with its reference taken away, should fail"
	@sed 's/^set reference \[at_mean_arrival clk\]$$/set reference [list -clock clk]/' $(sched_top_SDC) \
	  > $(BUILD)/sched_top/spread_bad/func.sdc
	@grep -q '^set reference \[list -clock clk\]$$' $(BUILD)/sched_top/spread_bad/func.sdc
	@SPREAD_CORNER=FF SPREAD_DB=$(SPREAD_DB) SPREAD_SDC=$(BUILD)/sched_top/spread_bad/func.sdc \
	  SPREAD_PARASITICS=$(call spread_parasitics,$(SPREAD_STAGE)) FLOW_PLATFORM=$(PLATFORM_DIR) \
	  SPREAD_LEFS="$(LEFS) $(sched_top_MACRO_LEFS)" SPREAD_LIBS="$(spread_libs_FF)" \
	  $(PNR) scripts/input_clock_spread.tcl > $(BUILD)/sched_top/spread_bad/spread.log 2>&1; \
	status=$$?; \
	grep -a '^spread:' $(BUILD)/sched_top/spread_bad/spread.log; \
	test $$status -eq 2 && grep -aq '^spread: FAIL the constraints give no reference pin' $(BUILD)/sched_top/spread_bad/spread.log

# Failing ends, or those under CLASSES_BOUND ps, of each level at SS (setup) and FF (hold), grouped by the units at their two ends,
# from a sign-off run's netlist and parasitics, one corner a session
CLASSES_SIGNOFF ?= build/signoff
CLASSES_DIR ?= $(BUILD)/classes
classes_libs_sched_tile_SS = $(SLOW_LIBS)
classes_libs_sched_tile_FF = $(FAST_LIBS)
classes_libs_sched_top_SS = $(SLOW_LIBS) $(sched_top_MACRO_LIBS)
classes_libs_sched_top_FF = $(FAST_LIBS) $(sched_top_MACRO_FAST_LIBS)
CLASSES_BOUND ?= 0
classes_run = CLASSES_BOUND=$(CLASSES_BOUND) CLASSES_LEVEL=$(1) CLASSES_CORNER=$(2) CLASSES_LIBS="$(classes_libs_$(1)_$(2))" \
	  CLASSES_NETLIST=$(CLASSES_SIGNOFF)/$(1)$(GRADE_NAME)/layout/final.v \
	  CLASSES_SPEF=$(CLASSES_SIGNOFF)/$(1)$(GRADE_NAME)/parasitics/$(2).spef CLASSES_SDC=constraints/$(1)_func.sdc \
	  sta -no_init -no_splash -threads 4 -exit scripts/timing_classes.tcl > $(CLASSES_DIR)/$(1)_$(2).txt 2>&1 \
	  || { tail -5 $(CLASSES_DIR)/$(1)_$(2).txt; exit 1; }; \
	grep -a '^classes:' $(CLASSES_DIR)/$(1)_$(2).txt; \
	grep -aq '^classes: done' $(CLASSES_DIR)/$(1)_$(2).txt

.PHONY: timing-classes
timing-classes:
	@mkdir -p $(CLASSES_DIR)
	@$(call classes_run,sched_tile,SS)
	@$(call classes_run,sched_tile,FF)
	@$(call classes_run,sched_top,SS)
	@$(call classes_run,sched_top,FF)
