# Equivalence of the placed tile with its RTL

EQUIV_BLOCK := sched_tile
EQUIV_STAGE ?= placed
EQUIV_DIR ?= build/eqcheck/$(EQUIV_BLOCK)
EQUIV_BAD_DIR := build/eqcheck/$(EQUIV_BLOCK)_gate_bad
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 1800
EQUIV_CLOCKS := 'clk'
EQUIV_CONSTANTS := scan_en: 0
EQUIV_SCAN_OUTPUT := scan_out
EQUIV_GATE_EDIT := tests/cases/equivalence_gate_bad.sed

comma := ,
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(foreach library,$(SLOW_LIBS),'$(library)'))

# Fill the job template: $(1) folder, $(2) netlist in its in/ folder
define equiv_job
sed -e 's|@TOP@|$(EQUIV_BLOCK)|' -e 's|@NETLIST@|$(2)|' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
  -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" -e 's|@CONSTANTS@|$(EQUIV_CONSTANTS)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
  -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' tools/eqcheck_job.yaml > $(1)/job.yaml
endef

# Run a job in the real folder, since the checker refuses paths through the build link: $(1) folder
define equiv_run
folder=$$(realpath $(1)); (cd "$$folder" && exec $(EQUIV_TOOL) --config job.yaml > run.log 2>&1); status=$$?; \
  grep -ahE 'Found difference for|Verdict:' "$$folder/run.log" | sed -E 's/^.*\[eqcheck\] /equivalence: /' | cut -c1-300; \
  [ -s "$$folder/run.log" ] || echo "equivalence: the checker wrote no log"
endef

.PHONY: $(EQUIV_BLOCK)-equivalence $(EQUIV_BLOCK)-equivalence-bad

# Repeat the flow's synthesis with its inner stages, which guide the proof
$(EQUIV_DIR)/in/stages.done: build/$(EQUIV_BLOCK)/synth.v tools/synth.tcl
	@echo "equivalence: synthesis of $(EQUIV_BLOCK) with its inner stages"
	@rm -rf $(EQUIV_DIR)/in/stages
	@mkdir -p $(EQUIV_DIR)/in
	@env DESIGN=$(EQUIV_BLOCK) SYNTH_RTL="$($(EQUIV_BLOCK)_RTL)" SYNTH_SDC=$($(EQUIV_BLOCK)_SDC) \
	  SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_NETLIST=$(EQUIV_DIR)/synth.v \
	  SYNTH_STAGES=$(EQUIV_DIR)/in/stages $(SYNTH) > $(EQUIV_DIR)/synth.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/synth.log; exit 1; }
	@cmp -s $(EQUIV_DIR)/synth.v build/$(EQUIV_BLOCK)/synth.v \
	  || { echo "equivalence: the repeated synthesis differs from build/$(EQUIV_BLOCK)/synth.v"; exit 1; }
	@touch $@

# Write the reference from the RTL, without the scan outputs that the layout drives
$(EQUIV_DIR)/in/ref.v: $($(EQUIV_BLOCK)_RTL)
	@echo "equivalence: reference of $(EQUIV_BLOCK) from the RTL"
	@mkdir -p $(EQUIV_DIR)/in
	@$(SYNTH_TOOL) ref --top $(EQUIV_BLOCK) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port $(EQUIV_SCAN_OUTPUT) \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $@ $^ > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { rm -f $@; tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@echo "equivalence: reference findings by kind:" $$(cut -d' ' -f1 $(EQUIV_DIR)/in/findings.txt | sort | uniq -c | xargs)

# Write the netlist of a stage, the placed one unless EQUIV_STAGE names another, and the copy without
# scan outputs that the check compares
$(EQUIV_DIR)/in/placed.v: build/$(EQUIV_BLOCK)/$(EQUIV_STAGE).odb ci/placed_netlist.tcl
	@echo "equivalence: netlists of $(EQUIV_BLOCK) at its $(EQUIV_STAGE) stage"
	@mkdir -p $(EQUIV_DIR)/in
	@flock build/$(EQUIV_BLOCK)/.lock env FLOW_LIBS="$(SLOW_LIBS)" FLOW_INPUT=$< FLOW_OUTPUT=$(EQUIV_DIR)/in/placed \
	  FLOW_REMOVE_PORTS="$(EQUIV_SCAN_OUTPUT)*" $(PNR) ci/placed_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { rm -f $@; tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	@grep -ah '^flow:' $(EQUIV_DIR)/netlist.log

EQUIV_INPUTS := $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/placed.v $(EQUIV_DIR)/in/stages.done

# Prove the placed netlist equal to the RTL; only exit 0 passes
$(EQUIV_BLOCK)-equivalence: $(EQUIV_INPUTS)
	@echo "equivalence: proving $(EQUIV_BLOCK) at its $(EQUIV_STAGE) stage against its RTL"
	@$(call equiv_job,$(EQUIV_DIR),placed_trimmed.v)
	@$(call equiv_run,$(EQUIV_DIR)); exit $$status

# Change one gate in a copy of the placed netlist; the check must find it unequal (exit 1)
$(EQUIV_BLOCK)-equivalence-bad: $(EQUIV_INPUTS)
	@echo "equivalence: proving a copy of the placed $(EQUIV_BLOCK) with one gate changed"
	@rm -rf $(EQUIV_BAD_DIR)
	@mkdir -p $(EQUIV_BAD_DIR)/in
	@cp -r $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_DIR)/in/stages $(EQUIV_BAD_DIR)/in/
	@sed -f $(EQUIV_GATE_EDIT) $(EQUIV_DIR)/in/placed_trimmed.v > $(EQUIV_BAD_DIR)/in/placed_trimmed.v
	@diff $(EQUIV_DIR)/in/placed_trimmed.v $(EQUIV_BAD_DIR)/in/placed_trimmed.v > $(EQUIV_BAD_DIR)/edit.diff; \
	  changed=$$(grep -c '^>' $(EQUIV_BAD_DIR)/edit.diff); \
	  [ "$$changed" -eq 1 ] || { echo "equivalence: the edit changed $$changed lines, not one gate"; exit 1; }
	@grep '^[<>]' $(EQUIV_BAD_DIR)/edit.diff | sed -E 's/^([<>]) +/equivalence: \1 /; s/\(.*$$//'
	@$(call equiv_job,$(EQUIV_BAD_DIR),placed_trimmed.v)
	@$(call equiv_run,$(EQUIV_BAD_DIR)); \
	  if [ $$status -eq 1 ]; then echo "equivalence: the changed gate was caught"; \
	  else echo "equivalence: the changed gate was not caught (exit $$status)"; exit 1; fi
