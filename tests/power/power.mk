# Power intent checks

POWER_DIR := $(BUILD)/power
POWER_NETLIST ?= $(BUILD)/sched_top/synth.v
POWER_PLACED ?= $(BUILD)/sched_top/placed.def
POWER_TILE_LEF ?= $(or $(sched_top_TILE_LEF),$(BUILD)/sched_tile/abstract/sched_tile.lef)
POWER_RTL = rtl/sched_pkg.sv $(filter-out rtl/sched_pkg.sv,$(sort $(wildcard rtl/*.sv)))
POWER_MODELS = $(sort $(wildcard tests/models/*.v))
POWER_FILES = $(POWER_RTL) $(POWER_MODELS) $(POWER_DIR)/power_flops.sv tests/power/power_tb.sv
POWER_PERIOD := 1.176
POWER_THREADS := 4

ifeq ($(origin four_state_run),undefined)
include tools/sim.mk
endif

.PHONY: check-clamps check-clamps-placed check-clamps-final check-clamps-final-fault check-clamps-fault power-down power-down-early-use \
	power-down-fault reset-x power-netlists power-down-netlist power-down-netlist-fault

# Clamps of the synthesized top
check-clamps: $(POWER_NETLIST)
	@python3 scripts/check_clamps.py $(POWER_NETLIST) --lef $(LEFS) $(POWER_TILE_LEF)

# Clamps of the placed top, whose repair must leave them alone
check-clamps-placed: $(POWER_PLACED)
	@mkdir -p $(POWER_DIR)
	@NETLIST_LEFS="$(LEFS) $(POWER_TILE_LEF)" NETLIST_DEF=$(POWER_PLACED) NETLIST_OUT=$(POWER_DIR)/sched_top_placed.v \
		$(OPENROAD) tests/power/write_netlist.tcl > $(POWER_DIR)/write_netlist.log 2>&1 \
		|| { tail -20 $(POWER_DIR)/write_netlist.log; exit 1; }
	@python3 scripts/check_clamps.py $(POWER_DIR)/sched_top_placed.v --lef $(LEFS) $(POWER_TILE_LEF)

# Clamps of the final top, and the same netlist with one clamp bypassed, which must fail
check-clamps-final:
	@$(MAKE) --no-print-directory check-clamps-placed POWER_PLACED=$(BUILD)/sched_top/final.def

check-clamps-final-fault: check-clamps-final
	@$(MAKE) --no-print-directory check-clamps-fault POWER_NETLIST=$(POWER_DIR)/sched_top_placed.v

# The clamp check passes its good case and fails the bad ones and the top with one clamp bypassed
clamp_case = echo "check-clamps-fault: $(1) should $(2)"; \
	python3 scripts/check_clamps.py tests/cases/$(1) --lef $(LEFS) > $(POWER_DIR)/$(basename $(1)).log; \
	status=$$?; grep -E "FAIL|PASS" $(POWER_DIR)/$(basename $(1)).log | sed 's/^/  /'; \
	test $$status -eq $(if $(filter pass,$(2)),0,1)

check-clamps-fault: $(POWER_NETLIST)
	@mkdir -p $(POWER_DIR)
	@$(call clamp_case,clamps_good.v,pass)
	@$(call clamp_case,clamps_inverted_good.v,pass)
	@$(call clamp_case,clamps_inverted_bad.v,fail)
	@$(call clamp_case,clamps_missing_bad.v,fail)
	@$(call clamp_case,clamps_parse_bad.v,fail)
	@echo "check-clamps-fault: $(POWER_NETLIST) with one clamp bypassed should fail"
	@python3 tests/power/remove_clamp.py $(POWER_NETLIST) $(POWER_DIR)/sched_top_unclamped.v | sed 's/^/  /'
	@python3 scripts/check_clamps.py $(POWER_DIR)/sched_top_unclamped.v --lef $(LEFS) $(POWER_TILE_LEF) \
		> $(POWER_DIR)/sched_top_unclamped.log; \
	status=$$?; grep -E "FAIL|PASS" $(POWER_DIR)/sched_top_unclamped.log | sed 's/^/  /'; \
	test $$status -eq 1 && grep -q "u_tile_6 issue_valid reaches .* unclamped" $(POWER_DIR)/sched_top_unclamped.log
	@echo "check-clamps-fault: every bad netlist failed and the good case passed"

# Flop lists and vectors of the simulations
$(POWER_DIR)/power_flops.sv: $(POWER_RTL) $(POWER_MODELS) tests/power/flops.py
	@mkdir -p $(POWER_DIR)
	python3 tests/power/flops.py --threads $(POWER_THREADS) --out $@ $(POWER_RTL) $(POWER_MODELS)

$(POWER_DIR)/%.vec: tests/power/power_runs.py $(wildcard model/*.py) rtl/sched_pkg.sv
	@mkdir -p $(POWER_DIR)
	python3 tests/power/power_runs.py --out $(POWER_DIR) $* | grep -v "^\["

# The rail switched off a cycle before the interface specification allows
$(POWER_DIR)/early/power.vec: tests/power/power_runs.py $(wildcard model/*.py) rtl/sched_pkg.sv
	@mkdir -p $(POWER_DIR)/early
	python3 tests/power/power_runs.py --out $(POWER_DIR)/early --off-after 2 power | grep -v "^\["

# Ports 4-7 used from their first credit after the wake
$(POWER_DIR)/early_use/power.vec: tests/power/power_runs.py $(wildcard model/*.py) rtl/sched_pkg.sv
	@mkdir -p $(POWER_DIR)/early_use
	python3 tests/power/power_runs.py --out $(POWER_DIR)/early_use --early-use power | grep -v "^\["

# power_sim MODE VECTORS LOG PLUSARGS
power_sim = $(call four_state_run,$(POWER_DIR)/four_state,power_tb,$(POWER_FILES),+mode=$(1) \
	+vectors=$(POWER_DIR)/$(2).vec +period_ns=$(POWER_PERIOD) $(4)) > $(POWER_DIR)/$(3).log 2>&1; \
	status=$$?; grep -E "^(cycle [0-9]+:|ERROR cycle|FIGURE|POWER)" $(POWER_DIR)/$(3).log | head -40

# Park, power down with every vector flop unknown, power up and wake
power-down: $(POWER_FILES) $(POWER_DIR)/power.vec
	@$(call power_sim,power,power,power_down); \
	test $$status -eq 0 && grep "^POWER " $(POWER_DIR)/power_down.log | tail -1 | grep -q "^POWER PASS$$"

# The same with the first operations to ports 4-7 in the first cycle that they accept
power-down-early-use: $(POWER_FILES) $(POWER_DIR)/early_use/power.vec
	@$(call power_sim,power,early_use/power,power_down_early_use); \
	test $$status -eq 0 && grep "^POWER " $(POWER_DIR)/power_down_early_use.log | tail -1 | grep -q "^POWER PASS$$"

# The same with the clamps forced open, or with the rail off too early, must fail
power_caught = test $$status -ne 0 && grep -q "^POWER FAIL cycle [0-9]* .*unknown" $(POWER_DIR)/$(1).log \
	&& echo "$@: caught: $$(grep '^POWER FAIL' $(POWER_DIR)/$(1).log)"

power-down-fault: $(POWER_FILES) $(POWER_DIR)/power.vec $(POWER_DIR)/early/power.vec
	@echo "power-down-fault: clamps forced open while the rail is off should fail"
	@$(call power_sim,power,power,power_down_fault,+fault=open_clamps); $(call power_caught,power_down_fault)
	@echo "power-down-fault: rail off two cycles after the parking packet should fail"
	@$(call power_sim,power,early/power,power_down_early); $(call power_caught,power_down_early)

# From every flop unknown, a core reset leaves no control output or always-on control flop unknown
reset-x: $(POWER_FILES) $(POWER_DIR)/reset_x.vec
	@$(call power_sim,reset_x,reset_x,reset_x); \
	test $$status -eq 0 && grep "^POWER " $(POWER_DIR)/reset_x.log | tail -1 | grep -q "^POWER PASS$$"

# Gate-level netlists of both levels: sign-off's netlist where it is not older than the level's final
# database, else one written from that database
POWER_NETLIST_DIR := $(POWER_DIR)/netlist
power_signoff_netlist = $(shell test -f build/signoff/$(1)$(GRADE_NAME)/layout/final.v \
	&& { test ! -f $(BUILD)/$(1)/final.odb || test ! build/signoff/$(1)$(GRADE_NAME)/layout/final.v -ot $(BUILD)/$(1)/final.odb; } \
	&& echo build/signoff/$(1)$(GRADE_NAME)/layout/final.v)
POWER_TILE_GATES ?= $(call power_signoff_netlist,sched_tile)
POWER_TOP_GATES ?= $(call power_signoff_netlist,sched_top)
POWER_TILE_DB ?= $(BUILD)/sched_tile/final.odb
POWER_TOP_DB ?= $(BUILD)/sched_top/final.odb

# power_gates LEVEL NETLIST DATABASE: copy the netlist, or write one from the database
power_gates = if [ -n "$(2)" ]; then \
	  echo "power-netlists: $(1) from $(2)"; cp $(2) $(POWER_NETLIST_DIR)/$(1).v; \
	elif [ -f "$(3)" ]; then \
	  echo "power-netlists: $(1) written from $(3)"; \
	  SCAN_DB=$(3) SCAN_NETLIST=$(POWER_NETLIST_DIR)/$(1).v $(PNR) tests/scan/write_netlist.tcl \
	    > $(POWER_NETLIST_DIR)/$(1)_netlist.log 2>&1 || { tail -20 $(POWER_NETLIST_DIR)/$(1)_netlist.log; exit 1; }; \
	else \
	  echo "power-netlists: neither a netlist nor $(3) for $(1)"; exit 1; \
	fi

# Netlists, cell models and flop lists of the gate-level run
power-netlists:
	@mkdir -p $(POWER_NETLIST_DIR)
	@$(call power_gates,sched_tile,$(POWER_TILE_GATES),$(POWER_TILE_DB))
	@$(call power_gates,sched_top,$(POWER_TOP_GATES),$(POWER_TOP_DB))
	@python3 tests/scan/cells.py --libs $(SLOW_LIBS) --netlists $(POWER_NETLIST_DIR)/sched_tile.v \
		$(POWER_NETLIST_DIR)/sched_top.v --skip sched_tile --out $(POWER_NETLIST_DIR)/cells.v
	@python3 tests/power/netlist_flops.py --top-netlist $(POWER_NETLIST_DIR)/sched_top.v \
		--tile-netlist $(POWER_NETLIST_DIR)/sched_tile.v --cells $(POWER_NETLIST_DIR)/cells.v \
		--out $(POWER_NETLIST_DIR)/power_flops.sv

# power_netlist_sim FOLDER VECTORS LOG PLUSARGS: the testbench on the netlists in FOLDER
power_netlist_sim = start=$$(date +%s); \
	$(call four_state_run,$(1)/four_state,power_tb,$(call four_state_define,POWER_NETLIST) rtl/sched_pkg.sv \
	$(POWER_NETLIST_DIR)/cells.v $(POWER_NETLIST_DIR)/sched_tile.v $(1)/sched_top.v $(1)/power_flops.sv \
	tests/power/power_tb.sv,+mode=power +vectors=$(POWER_DIR)/$(2).vec +period_ns=$(POWER_PERIOD) $(4)) \
	> $(POWER_DIR)/$(3).log 2>&1; \
	status=$$?; grep -E "^(netlist:|cycle [0-9]+:|ERROR cycle|FIGURE|POWER)" $(POWER_DIR)/$(3).log | head -40; \
	echo "$@: $(3) built and ran in $$(( $$(date +%s) - start )) s"

# The power-down run on the gate-level netlists of both levels, then again with ports 4-7 used from
# their first credit after the wake
power-down-netlist: power-netlists $(POWER_DIR)/power.vec $(POWER_DIR)/early_use/power.vec
	@$(call power_netlist_sim,$(POWER_NETLIST_DIR),power,netlist_power_down); \
	test $$status -eq 0 && grep "^POWER " $(POWER_DIR)/netlist_power_down.log | tail -1 | grep -q "^POWER PASS$$"
	@echo "power-down-netlist: again with the first operations to ports 4-7 in the first cycle that they accept"
	@$(call power_netlist_sim,$(POWER_NETLIST_DIR),early_use/power,netlist_power_down_early_use); \
	test $$status -eq 0 && grep "^POWER " $(POWER_DIR)/netlist_power_down_early_use.log | tail -1 \
		| grep -q "^POWER PASS$$"

# The same with the clamps forced open, with one clamp bypassed, or with the rail off too early, must fail
power-down-netlist-fault: power-netlists $(POWER_DIR)/power.vec $(POWER_DIR)/early/power.vec
	@echo "power-down-netlist-fault: clamps forced open while the rail is off should fail"
	@$(call power_netlist_sim,$(POWER_NETLIST_DIR),power,netlist_open_clamps,+fault=open_clamps); \
	$(call power_caught,netlist_open_clamps)
	@echo "power-down-netlist-fault: the top with one clamp bypassed should fail"
	@mkdir -p $(POWER_NETLIST_DIR)/fault
	@python3 tests/power/remove_clamp.py $(POWER_NETLIST_DIR)/sched_top.v $(POWER_NETLIST_DIR)/fault/sched_top.v
	@python3 tests/power/netlist_flops.py --top-netlist $(POWER_NETLIST_DIR)/fault/sched_top.v \
		--tile-netlist $(POWER_NETLIST_DIR)/sched_tile.v --cells $(POWER_NETLIST_DIR)/cells.v \
		--out $(POWER_NETLIST_DIR)/fault/power_flops.sv > $(POWER_NETLIST_DIR)/fault/flops.log \
		|| { tail -5 $(POWER_NETLIST_DIR)/fault/flops.log; exit 1; }
	@grep "without a two-input clamp" $(POWER_NETLIST_DIR)/fault/flops.log
	@$(call power_netlist_sim,$(POWER_NETLIST_DIR)/fault,power,netlist_bypassed_clamp); \
	$(call power_caught,netlist_bypassed_clamp)
	@echo "power-down-netlist-fault: rail off two cycles after the parking packet should fail"
	@$(call power_netlist_sim,$(POWER_NETLIST_DIR),early/power,netlist_early); \
	$(call power_caught,netlist_early)
	@echo "power-down-netlist-fault: every bad case failed"
