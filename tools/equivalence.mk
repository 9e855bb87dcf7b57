# Equivalence proofs of the hardened blocks

EQUIV_BLOCKS := sched_tile sched_top
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 1800

# Set the tile's proof
sched_tile_EQUIV_STAGE := placed
sched_tile_EQUIV_CLOCKS := 'clk'
sched_tile_EQUIV_CONSTANTS := scan_en: 0
sched_tile_EQUIV_CONTROL_RULE := on
sched_tile_EQUIV_BOXES :=
sched_tile_EQUIV_BOX_RTL :=
sched_tile_EQUIV_SCAN_OUTPUT := scan_out
sched_tile_EQUIV_GATE_EDIT := tests/cases/equivalence_gate_bad.sed

# Set the top's proof
# With scan_mode held at 0, the clock mux leaves scan_clk wired to every register's clock but unread, which
# the control rule refuses; with the rule off, pulses and crossings of clocks go unchecked.
sched_top_EQUIV_STAGE := final
sched_top_EQUIV_CLOCKS := 'clk', 'scan_clk'
sched_top_EQUIV_CONSTANTS := scan_en: 0, scan_mode: 0
sched_top_EQUIV_CONTROL_RULE := off
sched_top_EQUIV_BOXES := sched_tile
sched_top_EQUIV_BOX_RTL := rtl/sched_tile.sv
sched_top_EQUIV_SCAN_OUTPUT := scan_out
sched_top_EQUIV_GATE_EDIT := tests/cases/equivalence_gate_bad.sed

# Give EQUIV_DIR to one block
# Two blocks cannot share a folder, so EQUIV_DIR goes to the one block whose targets the command
# names, while EQUIV_STAGE goes to every block.
EQUIV_ASKED := $(strip $(foreach block,$(EQUIV_BLOCKS),$(if $(filter $(block)-equivalence%,$(MAKECMDGOALS)),$(block))))
ifneq ($(strip $(EQUIV_DIR)),)
ifneq ($(words $(EQUIV_ASKED)),1)
$(error equivalence: EQUIV_DIR is one block's folder, so name the targets of exactly one block with it)
endif
endif

comma := ,
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(foreach library,$(SLOW_LIBS),'$(library)'))

# Fill a job file: $(1) block, $(2) folder, $(3) netlist
define equiv_job
sed -e 's|@TOP@|$(1)|' -e 's|@NETLIST@|$(3)|' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
  -e "s|@CLOCKS@|$($(1)_EQUIV_CLOCKS)|" -e 's|@CONSTANTS@|$($(1)_EQUIV_CONSTANTS)|' \
  -e 's|@CONTROL_RULE@|$($(1)_EQUIV_CONTROL_RULE)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
  -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' tools/eqcheck_job.yaml > $(2)/job.yaml
endef

# Run a job: $(1) folder
# The checker refuses paths through the build link, so it runs in the real folder.
define equiv_run
folder=$$(realpath $(1)); start=$$(date +%s); \
  (cd "$$folder" && exec $(EQUIV_TOOL) --config job.yaml > run.log 2>&1); status=$$?; \
  grep -ahE 'Found difference for|Verdict:' "$$folder/run.log" | sed -E 's/^.*\[eqcheck\] /equivalence: /' | cut -c1-300; \
  [ -s "$$folder/run.log" ] || echo "equivalence: the checker wrote no log"; \
  echo "equivalence: the checker exited $$status after $$(( $$(date +%s) - start )) s"
endef

# Define one block's rules: $(1) block
define equiv_rules
$(1)_EQUIV_DIR := $$(or $$(if $$(filter $(1),$$(EQUIV_ASKED)),$$(strip $$(EQUIV_DIR))),$(BUILD)/equivalence/$(1))
$(1)_EQUIV_BAD_DIR := $(BUILD)/equivalence/$(1)_gate_bad
$(1)_EQUIV_AT := $$(or $$(EQUIV_STAGE),$$($(1)_EQUIV_STAGE))
$(1)_EQUIV_INPUTS := $$($(1)_EQUIV_DIR)/in/ref.v $$($(1)_EQUIV_DIR)/in/placed.v $$($(1)_EQUIV_DIR)/in/stages.done

.PHONY: $(1)-equivalence $(1)-equivalence-bad

# Repeat synthesis with inner stages
# The stages name the boxes as cells of the macros' libraries, which the checker does not read, so each
# stage gets the boxes' ports. The stages only guide the search, which believes nothing in them.
$$($(1)_EQUIV_DIR)/in/stages.done: $(BUILD)/$(1)/synth.v tools/synth.tcl $$($(1)_EQUIV_DIR)/in/ref.v
	@echo "equivalence: synthesis of $(1) with its inner stages"
	@rm -rf $$($(1)_EQUIV_DIR)/in/stages
	@mkdir -p $$($(1)_EQUIV_DIR)/in
	@env DESIGN=$(1) SYNTH_RTL="$$($(1)_RTL)" SYNTH_SDC=$$($(1)_SDC) \
	  SYNTH_SDC_DIR=$$(SYNTH_SDC_DIR) SYNTH_LIBS="$$(SLOW_LIBS) $$($(1)_MACRO_LIBS)" SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	  SYNTH_THREADS=$$(SYNTH_THREADS) SYNTH_EFFORT=$$(SYNTH_EFFORT) SYNTH_NETLIST=$$($(1)_EQUIV_DIR)/synth.v \
	  SYNTH_STAGES=$$($(1)_EQUIV_DIR)/in/stages $$(SYNTH) > $$($(1)_EQUIV_DIR)/synth.log 2>&1 \
	  || { tail -20 $$($(1)_EQUIV_DIR)/synth.log; exit 1; }
	@cmp -s $$($(1)_EQUIV_DIR)/synth.v $(BUILD)/$(1)/synth.v \
	  || { echo "equivalence: the repeated synthesis differs from $(BUILD)/$(1)/synth.v"; exit 1; }
	@$$(if $$($(1)_EQUIV_BOXES),boxed=0; for stage in $$($(1)_EQUIV_DIR)/in/stages/*.v; do \
	  cat $$($(1)_EQUIV_DIR)/in/ref.v.boxes >> "$$$$stage" || exit 1; boxed=$$$$((boxed + 1)); done; \
	  [ $$$$boxed -gt 0 ] || { echo "equivalence: no stage to give the boxes to"; exit 1; }; \
	  echo "equivalence: boxes $$($(1)_EQUIV_BOXES) added to $$$$boxed stages")
	@touch $$@

# Write the reference
$$($(1)_EQUIV_DIR)/in/ref.v: $$($(1)_RTL) $$($(1)_EQUIV_BOX_RTL)
	@echo "equivalence: reference of $(1) from the RTL$$(if $$($(1)_EQUIV_BOXES), with boxes $$($(1)_EQUIV_BOXES))"
	@mkdir -p $$($(1)_EQUIV_DIR)/in
	@$$(SYNTH_TOOL) ref --top $(1) $$(addprefix --lib ,$$(SLOW_LIBS)) $$(addprefix --blackbox ,$$($(1)_EQUIV_BOXES)) \
	  --remove-port $$($(1)_EQUIV_SCAN_OUTPUT) --findings $$($(1)_EQUIV_DIR)/in/findings.txt -o $$@ $$^ \
	  > $$($(1)_EQUIV_DIR)/ref.log 2>&1 || { rm -f $$@; tail -20 $$($(1)_EQUIV_DIR)/ref.log; exit 1; }
	@echo "equivalence: reference findings by kind:" $$$$(cut -d' ' -f1 $$($(1)_EQUIV_DIR)/in/findings.txt | sort | uniq -c | xargs)

# Write the stage's netlists
$$($(1)_EQUIV_DIR)/in/placed.v: $(BUILD)/$(1)/$$($(1)_EQUIV_AT).odb ci/placed_netlist.tcl
	@echo "equivalence: netlists of $(1) at its $$($(1)_EQUIV_AT) stage"
	@mkdir -p $$($(1)_EQUIV_DIR)/in
	@flock $(BUILD)/$(1)/.lock env FLOW_LIBS="$$(SLOW_LIBS) $$($(1)_MACRO_LIBS)" FLOW_INPUT=$$< \
	  FLOW_OUTPUT=$$($(1)_EQUIV_DIR)/in/placed FLOW_REMOVE_PORTS="$$($(1)_EQUIV_SCAN_OUTPUT)*" \
	  $$(PNR) ci/placed_netlist.tcl > $$($(1)_EQUIV_DIR)/netlist.log 2>&1 \
	  || { rm -f $$@; tail -20 $$($(1)_EQUIV_DIR)/netlist.log; exit 1; }
	@grep -ah '^flow:' $$($(1)_EQUIV_DIR)/netlist.log

# Prove the netlist equal
$(1)-equivalence: $$($(1)_EQUIV_INPUTS)
	@echo "equivalence: proving $(1) at its $$($(1)_EQUIV_AT) stage against its RTL"
	@$$(call equiv_job,$(1),$$($(1)_EQUIV_DIR),placed_trimmed.v)
	@$$(call equiv_run,$$($(1)_EQUIV_DIR)); exit $$$$status

# Prove one changed gate unequal
$(1)-equivalence-bad: $$($(1)_EQUIV_INPUTS)
	@echo "equivalence: proving a copy of $(1) at its $$($(1)_EQUIV_AT) stage with one gate changed"
	@rm -rf $$($(1)_EQUIV_BAD_DIR)
	@mkdir -p $$($(1)_EQUIV_BAD_DIR)/in
	@cp -r $$($(1)_EQUIV_DIR)/in/ref.v $$($(1)_EQUIV_DIR)/in/ref.v.boxes $$($(1)_EQUIV_DIR)/in/stages $$($(1)_EQUIV_BAD_DIR)/in/
	@sed -f $$($(1)_EQUIV_GATE_EDIT) $$($(1)_EQUIV_DIR)/in/placed_trimmed.v > $$($(1)_EQUIV_BAD_DIR)/in/placed_trimmed.v
	@diff $$($(1)_EQUIV_DIR)/in/placed_trimmed.v $$($(1)_EQUIV_BAD_DIR)/in/placed_trimmed.v > $$($(1)_EQUIV_BAD_DIR)/edit.diff; \
	  changed=$$$$(grep -c '^>' $$($(1)_EQUIV_BAD_DIR)/edit.diff); \
	  [ "$$$$changed" -eq 1 ] || { echo "equivalence: the edit changed $$$$changed lines, not one gate"; exit 1; }
	@grep '^[<>]' $$($(1)_EQUIV_BAD_DIR)/edit.diff | sed -E 's/^([<>]) +/equivalence: \1 /; s/\(.*$$$$//'
	@$$(call equiv_job,$(1),$$($(1)_EQUIV_BAD_DIR),placed_trimmed.v)
	@$$(call equiv_run,$$($(1)_EQUIV_BAD_DIR)); \
	  if [ $$$$status -eq 1 ]; then echo "equivalence: the changed gate was caught"; \
	  else echo "equivalence: the changed gate was not caught (exit $$$$status)"; exit 1; fi
endef

# Add each block's rules
$(foreach block,$(EQUIV_BLOCKS),$(eval $(call equiv_rules,$(block))))
