# Testbench runs

BENCH_DIR := build/bench
BENCH_BUILD := $(BENCH_DIR)/verilated
BENCH_TOP := sched_tb
BENCH_RTL = rtl/sched_pkg.sv $(filter-out rtl/sched_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS = $(sort $(wildcard tests/models/*.v))
BENCH_CHECKERS = $(sort $(wildcard tests/checkers/*.sv))
BENCH_FILES = $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CHECKERS) tb/sched_tb.sv
BENCH_PERIOD := 1.176
BENCH_RUNS := random_1 random_2 workload latency collide dispatch core_reset vector_reset config stress
BENCH_PLANTED := $(sort $(basename $(notdir $(wildcard tests/cases/bad_*.vec))))

include tools/sim.mk

# Plusargs of a run, with the period last as sign-off adds it
bench_args = $(if $(filter random_%,$(1)),+test=random +seed=$(patsubst random_%,%,$(1)),+test=$(1)) +period_ns=$(BENCH_PERIOD)

.PHONY: vectors bench bench-one bench-build bench-planted bench-four-state

# Regenerate the vectors from the model, and the planted copies, which are taken from them
vectors:
	python3 model/generate.py --out tests/cases
	python3 model/plant.py

bench-build: $(BENCH_BUILD)/$(BENCH_TOP)

$(BENCH_BUILD)/$(BENCH_TOP): $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	$(call sim_build,$(BENCH_BUILD),$(BENCH_TOP),$(BENCH_FILES)) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -30 $(BENCH_DIR)/build.log; exit 1)
	@echo "testbench built"

# Run one: make bench-one RUN=collide
bench-one: bench-build
	@mkdir -p $(BENCH_DIR)/logs
	$(call sim_binary,$(BENCH_BUILD),$(BENCH_TOP)) $(call bench_args,$(RUN)) \
		| tee $(BENCH_DIR)/logs/$(RUN).log | grep -E "^(ERROR|FIGURE|BENCH|run )"
	@! grep -q "^BENCH FAIL" $(BENCH_DIR)/logs/$(RUN).log
	@grep "^BENCH " $(BENCH_DIR)/logs/$(RUN).log | tail -1 | grep -q "^BENCH PASS$$"

# Run every run and list the results
bench: bench-build
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		case $$run in random_*) args="+test=random +seed=$${run#random_}";; *) args="+test=$$run";; esac; \
		start=$$(date +%s.%N); \
		$(call sim_binary,$(BENCH_BUILD),$(BENCH_TOP)) $$args +period_ns=$(BENCH_PERIOD) \
			> $(BENCH_DIR)/logs/$$run.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		result=$$(grep "^BENCH FAIL" $(BENCH_DIR)/logs/$$run.log | head -1); \
		[ -n "$$result" ] || result=$$(grep "^BENCH PASS" $(BENCH_DIR)/logs/$$run.log | tail -1); \
		[ -n "$$result" ] || result="BENCH FAIL no verdict"; \
		printf "%-14s %6.2f s  %s\n" $$run $$seconds "$$result"; \
		grep "^FIGURE" $(BENCH_DIR)/logs/$$run.log | sed 's/^/               /'; \
		[ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# Every planted error must make its run fail
bench-planted: bench-build
	@mkdir -p $(BENCH_DIR)/logs
	@missed=0; \
	for bad in $(BENCH_PLANTED); do \
		$(call sim_binary,$(BENCH_BUILD),$(BENCH_TOP)) +test=$$bad +vectors=tests/cases/$$bad.vec \
			+period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$$bad.log 2>&1; \
		verdict=$$(grep "^BENCH " $(BENCH_DIR)/logs/$$bad.log | tail -1); \
		case "$$verdict" in "BENCH FAIL"*) echo "$$bad caught: $$verdict";; \
			*) echo "$$bad missed: $$verdict"; missed=1;; esac; \
	done; \
	exit $$missed

# Mutants of the RTL, each in a scratch copy under build/mutants, built and run without the
# checkers as sign-off runs them: make bench-mutants [MUTANTS="age_tile5_bit486 ..."]. The
# vector-domain reset terms, which no two-state run shows, go to the four-state power-down run.
MUTANTS ?=
POWER_MUTANTS ?= none vreset_tile4_gate vreset_scan_term

.PHONY: bench-mutants power-down-mutants
bench-mutants:
	python3 tb/mutants.py $(MUTANTS)

power-down-mutants:
	python3 tb/mutants.py --power-down $(POWER_MUTANTS)

# The same runs in the four-state simulator
bench-four-state:
	@mkdir -p $(BENCH_DIR)/four_state $(BENCH_DIR)/logs
	@for run in $(BENCH_RUNS); do \
		case $$run in random_*) args="+test=random +seed=$${run#random_}";; *) args="+test=$$run";; esac; \
		$(call four_state_run,$(BENCH_DIR)/four_state,$(BENCH_TOP),$(BENCH_FILES),$$args +period_ns=$(BENCH_PERIOD)) \
			> $(BENCH_DIR)/logs/$$run.four_state.log 2>&1; \
		echo "$$run: exit $$?, $$(grep -c '$(FOUR_STATE_ASSERT_FAILED)' $(BENCH_DIR)/logs/$$run.four_state.log) failed assertions, $$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/logs/$$run.four_state.log | tail -1)"; \
	done

# Every port check must fail on a top with a planted port fault
BENCH_FAULT_BUILD := $(BENCH_DIR)/faults
BENCH_FAULT_FILES = rtl/sched_pkg.sv $(filter-out rtl/sched_pkg.sv rtl/sched_top.sv,$(sort $(wildcard rtl/*.sv))) \
	$(BENCH_FAULT_BUILD)/sched_top_core.sv $(BENCH_MODELS) tb/sched_faults.sv tb/sched_tb.sv
BENCH_FAULTS := idle_word:collide:while.iss_valid.is.0 port_swap:collide:sent.to.port \
	word:collide:issue.word repeat:collide:issued.again after_reset:core_reset:after.a.core.reset

.PHONY: bench-faults

$(BENCH_FAULT_BUILD)/sched_top_core.sv: rtl/sched_top.sv
	@mkdir -p $(BENCH_FAULT_BUILD)
	sed -E 's/^module sched_top\b/module sched_top_core/' $< > $@

$(BENCH_FAULT_BUILD)/$(BENCH_TOP): $(BENCH_FAULT_FILES)
	$(call sim_build,$(BENCH_FAULT_BUILD),$(BENCH_TOP),$(BENCH_FAULT_FILES)) > $(BENCH_FAULT_BUILD)/build.log 2>&1 \
		|| (tail -30 $(BENCH_FAULT_BUILD)/build.log; exit 1)

bench-faults: $(BENCH_FAULT_BUILD)/$(BENCH_TOP)
	@missed=0; \
	for item in $(BENCH_FAULTS); do \
		fault=$${item%%:*}; rest=$${item#*:}; run=$${rest%%:*}; text=$$(echo $${rest#*:} | tr . ' '); \
		$(call sim_binary,$(BENCH_FAULT_BUILD),$(BENCH_TOP)) +test=$$run +fault=$$fault \
			+period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/fault_$$fault.log 2>&1; \
		if grep "^ERROR" $(BENCH_DIR)/logs/fault_$$fault.log | grep -q "$$text" \
			&& grep -q "^BENCH FAIL" $(BENCH_DIR)/logs/fault_$$fault.log; then \
			echo "$$fault caught: $$(grep "^ERROR" $(BENCH_DIR)/logs/fault_$$fault.log | grep "$$text" | head -1)"; \
		else echo "$$fault missed"; missed=1; fi; \
	done; \
	exit $$missed
