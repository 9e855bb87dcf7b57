# Cancel-bound probe

PROBE_DIR := $(BUILD)/probe
PROBE_BUILD := $(PROBE_DIR)/verilated
PROBE_RUNS := collide dispatch workload stress random_1 random_2
PROBE_FILES = $(BENCH_FILES) tests/probe/cancel_probe.sv $(PROBE_DIR)/probe_bind.sv
PROBE_LATE := $(PROBE_DIR)/late
PROBE_LATE_FILES = $(filter-out rtl/sched_broadcast.sv,$(PROBE_FILES)) $(PROBE_LATE)/sched_broadcast_core.sv \
	tests/probe/late_broadcast.sv

ifeq ($(origin sim_build),undefined)
include tools/sim.mk
endif

PROBE_SEEDS := $(shell seq 3 22)

.PHONY: probe probe-build probe-fault probe-seeds

# Bind the probe to every tile that the top holds
$(PROBE_DIR)/probe_bind.sv: rtl/sched_top.sv tests/probe/taps.py
	@mkdir -p $(PROBE_DIR)
	python3 tests/probe/taps.py rtl/sched_top.sv --out $@

probe-build: $(PROBE_BUILD)/$(BENCH_TOP)

$(PROBE_BUILD)/$(BENCH_TOP): $(PROBE_FILES)
	@mkdir -p $(PROBE_BUILD)
	$(call sim_build,$(PROBE_BUILD),$(BENCH_TOP),$(PROBE_FILES)) > $(PROBE_DIR)/build.log 2>&1 \
		|| (tail -30 $(PROBE_DIR)/build.log; exit 1)
	@echo "probe: testbench with the probe built"

# probe_run RUN LOG PLUSARGS [BUILD]
probe_run = $(call sim_binary,$(or $(4),$(PROBE_BUILD)),$(BENCH_TOP)) $(call bench_args,$(1)) $(3) > $(PROBE_DIR)/$(2).log 2>&1

# The same top with the broadcast unit renamed, inside a wrapper that delays its far buses
$(PROBE_LATE)/sched_broadcast_core.sv: rtl/sched_broadcast.sv
	@mkdir -p $(PROBE_LATE)
	sed -E 's/^module sched_broadcast\b/module sched_broadcast_core/' $< > $@

$(PROBE_LATE)/$(BENCH_TOP): $(PROBE_LATE_FILES)
	$(call sim_build,$(PROBE_LATE),$(BENCH_TOP),$(PROBE_LATE_FILES)) > $(PROBE_LATE)/build.log 2>&1 \
		|| (tail -30 $(PROBE_LATE)/build.log; exit 1)
	@echo "probe: testbench with late far buses built"

# Replay the runs with collisions and take the worst victim over all of them
probe: probe-build
	@failed=0; worst=0; \
	for run in $(PROBE_RUNS); do \
		$(call probe_run,$$run,$$run); \
		figure=$$(grep "^FIGURE cancel_bound_cycles" $(PROBE_DIR)/$$run.log | awk '{print $$3}'); \
		verdict=$$(grep "^PROBE \(PASS\|FAIL\)" $(PROBE_DIR)/$$run.log | tail -1); \
		bench=$$(grep "^BENCH \(PASS\|FAIL\)" $(PROBE_DIR)/$$run.log | tail -1); \
		printf "%-10s %-34s %s\n" $$run "$${verdict:-PROBE FAIL no verdict}" "$${bench:-BENCH FAIL no verdict}"; \
		grep "^probe: [0-9w]" $(PROBE_DIR)/$$run.log | sed 's/^/           /'; \
		[ "$$verdict" = "PROBE PASS" ] && [ "$$bench" = "BENCH PASS" ] && [ -n "$$figure" ] || failed=1; \
		[ -n "$$figure" ] && [ "$$figure" -gt "$$worst" ] && worst=$$figure; \
	done; \
	echo "FIGURE cancel_bound_cycles $$worst"; \
	exit $$failed

# A bound below the measured one, and a second register on the other half's buses, must both fail
probe-fault: probe-build $(PROBE_LATE)/$(BENCH_TOP)
	@echo "probe-fault: collide with a bound of 3 cycles should fail"
	@$(call probe_run,collide,fault_bound,+bound=3); \
	grep -E "^(PROBE|FIGURE)" $(PROBE_DIR)/fault_bound.log | sed -n '1,2p;/^FIGURE/p;/^PROBE [PF]/p' | sed 's/^/  /'; \
	grep -q "^PROBE FAIL .* over the bound of 3 cycles" $(PROBE_DIR)/fault_bound.log
	@echo "probe-fault: collide with the other half's buses one cycle late should fail"
	@$(call probe_run,collide,fault_late_far,,$(PROBE_LATE)); \
	grep -E "^(PROBE|FIGURE)" $(PROBE_DIR)/fault_late_far.log | sed -n '1,2p;/^FIGURE/p;/^PROBE [PF]/p' | sed 's/^/  /'; \
	figure=$$(grep "^FIGURE cancel_bound_cycles" $(PROBE_DIR)/fault_late_far.log | awk '{print $$3}'); \
	grep -q "^PROBE FAIL" $(PROBE_DIR)/fault_late_far.log && [ -n "$$figure" ] && [ "$$figure" -gt 4 ]
	@echo "probe-fault: both faults were caught"

# More random seeds, written by the model into the build folder and not kept
probe-seeds: probe-build
	@python3 tests/probe/seeds.py --out $(PROBE_DIR)/seeds $(PROBE_SEEDS) | grep "^seeds:"
	@failed=0; worst=0; \
	for seed in $(PROBE_SEEDS); do \
		$(call sim_binary,$(PROBE_BUILD),$(BENCH_TOP)) +test=random_$$seed +vectors=$(PROBE_DIR)/seeds/random_$$seed.vec \
			+period_ns=$(BENCH_PERIOD) > $(PROBE_DIR)/seed_$$seed.log 2>&1; \
		figure=$$(grep "^FIGURE cancel_bound_cycles" $(PROBE_DIR)/seed_$$seed.log | awk '{print $$3}'); \
		verdict=$$(grep "^PROBE \(PASS\|FAIL\)" $(PROBE_DIR)/seed_$$seed.log | tail -1); \
		bench=$$(grep "^BENCH \(PASS\|FAIL\)" $(PROBE_DIR)/seed_$$seed.log | tail -1); \
		echo "random_$$seed: $${verdict:-PROBE FAIL no verdict}, $${bench:-BENCH FAIL no verdict}, $$(grep '^probe: [0-9]* cancelled' $(PROBE_DIR)/seed_$$seed.log | cut -d, -f1 | cut -c8-)"; \
		[ "$$verdict" = "PROBE PASS" ] && [ "$$bench" = "BENCH PASS" ] && [ -n "$$figure" ] || failed=1; \
		[ -n "$$figure" ] && [ "$$figure" -gt "$$worst" ] && worst=$$figure; \
	done; \
	echo "FIGURE cancel_bound_cycles $$worst"; \
	exit $$failed
