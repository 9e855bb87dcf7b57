# Continuous integration

CI_DIR := $(BUILD)/ci
CI_CORES ?= 4

.PHONY: ci ci-tools ci-check-scripts ci-flow ci-flow-stops ci-equivalence ci-equivalence-bad ci-tile-check ci-views
.PHONY: ci-signoff-sched_tile ci-signoff-sched_top ci-early-sched_tile ci-early-sched_top

# Run every step and list the results
ci:
	@bash ci/steps.sh

# Report the tools that the steps call
ci-tools:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) signoff verilator make python3; do \
	  path=$$(command -v $$tool) || { echo "ci: $$tool is not installed"; exit 1; }; \
	  echo "ci: $$path, $$($$tool --version 2>&1 | head -1)"; \
	done

ci-check-scripts: check-scripts

# Function of each level, mutants included, and coverage since the RTL freeze
# Both levels run one testbench over the whole RTL, so the top's run measures the coverage of both.
ci-signoff-sched_tile:
	signoff run signoff/sched_tile.toml --only lock,design,bench,mutants -j $(CI_CORES) \
	  --out $(CI_DIR)/signoff/sched_tile

ci-signoff-sched_top:
	signoff run signoff/sched_top.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES) \
	  --out $(CI_DIR)/signoff/sched_top

# Tile through detailed placement, and its report, which stop on the faults that the flow checks
ci-flow: sched_tile-placed sched_tile-report

ci-equivalence: sched_tile-equivalence

ci-equivalence-bad: sched_tile-equivalence-bad

ci-tile-check: sched_tile-check

# The flow must stop on each fault planted in a copy of the tile's constraints or stages
ci-flow-stops: $(BUILD)/sched_tile/stitch.odb $(BUILD)/sched_tile/resize.odb
	@env $(sched_tile_ENV) PNR="$(PNR)" bash ci/flow_stops.sh

# Constraints and taps of the placed tile
ci-early-sched_tile: $(BUILD)/sched_tile/placed.def
	signoff run signoff/sched_tile.toml --early $< -j $(CI_CORES) --out $(CI_DIR)/early/sched_tile

# Tile views, then the top's synthesis, which reads them when make starts
ci-views:
	$(MAKE) --no-print-directory sched_tile-abstract
	$(MAKE) --no-print-directory sched_top-synth

# Constraints of the top on its synthesized netlist, until the top is placed here
ci-early-sched_top:
	signoff run signoff/sched_top.toml --early $(BUILD)/sched_top/synth.v -j $(CI_CORES) --out $(CI_DIR)/early/sched_top
