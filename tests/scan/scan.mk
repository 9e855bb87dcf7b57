# Scan shift simulation

SCAN_DIR := $(BUILD)/scan
SCAN_STAGES := final eco route global_route clock placed resize place_global stitch
SCAN_TILE_MODULE := sched_tile

ifeq ($(origin four_state_run),undefined)
include tools/sim.mk
endif

# The latest database of a level that was written after its chains were stitched
scan_database = $(firstword $(foreach stage,$(SCAN_STAGES),$(shell test -f $(BUILD)/$(1)/$(stage).odb \
	&& test -f $(BUILD)/$(1)/stitch.chains && test ! $(BUILD)/$(1)/$(stage).odb -ot $(BUILD)/$(1)/stitch.chains \
	&& echo $(BUILD)/$(1)/$(stage).odb)))
SCAN_TILE_DB ?= $(call scan_database,sched_tile)
SCAN_TOP_DB ?= $(call scan_database,sched_top)

.PHONY: scan-netlists scan-shift scan-shift-fault

# scan_netlist LEVEL DATABASE: take the chain list, then write the netlist in the build folder
scan_netlist = test -n "$(2)" || { echo "scan: no database of $(1) written after its stitch"; exit 1; }; \
	echo "scan: $(1) from $(2)"; \
	cp $(BUILD)/$(1)/stitch.chains $(SCAN_DIR)/$(1).chains && \
	SCAN_DB=$(2) SCAN_NETLIST=$(SCAN_DIR)/$(1).v $(PNR) tests/scan/write_netlist.tcl > $(SCAN_DIR)/$(1)_netlist.log 2>&1 \
	|| { tail -20 $(SCAN_DIR)/$(1)_netlist.log; exit 1; }

# Netlists, chain lists and cell models of both levels
scan-netlists:
	@mkdir -p $(SCAN_DIR)/fault
	@$(call scan_netlist,sched_tile,$(SCAN_TILE_DB))
	@$(call scan_netlist,sched_top,$(SCAN_TOP_DB))
	@python3 tests/scan/chains.py --chains $(SCAN_DIR)/sched_tile.chains --netlist $(SCAN_DIR)/sched_tile.v \
		--root scan_tile_tb.dut --out $(SCAN_DIR)/sched_tile.list --order-out $(SCAN_DIR)/sched_tile_order.sv
	@python3 tests/scan/chains.py --chains $(SCAN_DIR)/sched_top.chains --netlist $(SCAN_DIR)/sched_top.v \
		--tile-chains $(SCAN_DIR)/sched_tile.chains --tile-netlist $(SCAN_DIR)/sched_tile.v \
		--tile-module $(SCAN_TILE_MODULE) --root scan_top_tb.dut --out $(SCAN_DIR)/sched_top.list \
		--order-out $(SCAN_DIR)/sched_top_order.sv
	@python3 tests/scan/cells.py --libs $(SLOW_LIBS) --netlists $(SCAN_DIR)/sched_tile.v $(SCAN_DIR)/sched_top.v \
		--skip $(SCAN_TILE_MODULE) --out $(SCAN_DIR)/cells.v

# scan_sim LEVEL NETLISTS LEVEL_MODULE RUN
scan_sim = $(call four_state_run,$(SCAN_DIR)/four_state_$(1),scan_$(1)_tb,rtl/sched_pkg.sv $(SCAN_DIR)/cells.v $(2) \
	$(SCAN_DIR)/$(3)_order.sv tests/scan/scan_shift.sv tests/scan/scan_$(1)_tb.sv,+chains=$(SCAN_DIR)/$(3).list) \
	> $(SCAN_DIR)/$(4).log 2>&1; \
	status=$$?; { grep "^ERROR" $(SCAN_DIR)/$(4).log | head -3; \
	grep -E "^(scan: chain [0-9]+ (passed|failed)|FIGURE|SCAN)" $(SCAN_DIR)/$(4).log; } | sed 's/^/  /'

scan_passed = test $$status -eq 0 && grep "^SCAN " $(SCAN_DIR)/$(1).log | tail -1 | grep -q "^SCAN PASS$$"

# Flush every chain of the tile, then all twenty of the top with the tile's netlist in each tile
scan-shift: scan-netlists
	@echo "scan-shift: tile"
	@$(call scan_sim,tile,$(SCAN_DIR)/sched_tile.v,sched_tile,tile); $(call scan_passed,tile)
	@echo "scan-shift: top"
	@$(call scan_sim,top,$(SCAN_DIR)/sched_tile.v $(SCAN_DIR)/sched_top.v,sched_top,top); \
		$(call scan_passed,top)

# scan_caught RUN CHAIN: the run fails on that chain alone
scan_caught = test $$status -eq 0 && grep "^SCAN " $(SCAN_DIR)/$(1).log | tail -1 | grep -q "^SCAN FAIL 1 of" \
	&& grep -q "^scan: chain $(2) failed" $(SCAN_DIR)/$(1).log && echo "scan-shift-fault: caught on chain $(2)"

# A tile chain cut in its middle, two flops of a top chain swapped, and two neighbours that changed places must fail
scan-shift-fault: scan-netlists
	@echo "scan-shift-fault: tile with chain 1 cut should fail"
	@python3 tests/scan/break_chain.py --netlist $(SCAN_DIR)/sched_tile.v --chains $(SCAN_DIR)/sched_tile.chains \
		--chain 1 --mode cut --out $(SCAN_DIR)/fault/sched_tile_cut.v | sed 's/^/  /'
	@$(call scan_sim,tile,$(SCAN_DIR)/fault/sched_tile_cut.v,sched_tile,tile_cut); \
		$(call scan_caught,tile_cut,1)
	@echo "scan-shift-fault: top with two flops of chain 17 swapped should fail"
	@python3 tests/scan/break_chain.py --netlist $(SCAN_DIR)/sched_top.v --chains $(SCAN_DIR)/sched_top.chains \
		--chain 17 --mode swap --out $(SCAN_DIR)/fault/sched_top_swap.v | sed 's/^/  /'
	@$(call scan_sim,top,$(SCAN_DIR)/sched_tile.v $(SCAN_DIR)/fault/sched_top_swap.v,sched_top,top_swap); \
		$(call scan_caught,top_swap,17)
	@echo "scan-shift-fault: tile with two flops of chain 0 in each other's places should fail"
	@python3 tests/scan/break_chain.py --netlist $(SCAN_DIR)/sched_tile.v --chains $(SCAN_DIR)/sched_tile.chains \
		--chain 0 --mode order --out $(SCAN_DIR)/fault/sched_tile_order.v | sed 's/^/  /'
	@$(call scan_sim,tile,$(SCAN_DIR)/fault/sched_tile_order.v,sched_tile,tile_order); \
		$(call scan_caught,tile_order,0) && grep -q "^scan: chain 0 failed, 0 of .* flop checks out of place" $(SCAN_DIR)/tile_order.log
	@echo "scan-shift-fault: every broken chain was caught"
