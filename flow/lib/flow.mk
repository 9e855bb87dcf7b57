# Flow library rules

.PHONY: FORCE
FORCE:

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_LIST := LVT RVT SLVT
corner_libs = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Cells left out: fractional drive sizes, the flop without a scan twin, latches and falling-edge flops
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*
SYNTH_DONT_USE := $(DONT_USE) SDF*

OPENROAD := openroad -no_init -no_splash -exit
PYTHON_EXE ?= python3

# Periods of the speed grades, which every constraint file reads
GRADE_PERIODS := constraints/clock_grades.tcl

# Stages of a block, each from the output of the one before
FLOW_STAGES := floorplan powergrid scan place_first stitch place_global resize placed clock global_route route eco final
stage_script = $(if $(filter placed,$(1)),place_detail,$(if $(filter final,$(1)),finish,$(1)))

# Stages from the clock tree on time the slow and the fast corner together
CORNER_STAGES := clock global_route recover route eco final

# $(1) block, $(2) stage, $(3) input file; <block>_SCRIPT_<stage> can name a script of the block's own.
# Every run holds the block's lock, so that a level whose rules reach another's waits for it.
define flow_stage
$(BUILD)/$(1)/$(2).inputs: $(3) FORCE
	@mkdir -p $(BUILD)/$(1) && printf '%s\n' '$$($(1)_SET)' > $(BUILD)/$(1)/settings
	@flow/lib/stamp.sh $$@ '$$($(1)_SETTINGS) $$(strip $$($(1)_SET_$$(GRADE)) $$($(1)_SET))' $(3) flow/lib/common.tcl tools/layout.tcl \
	  $$(or $$($(1)_SCRIPT_$(2)),flow/lib/$(call stage_script,$(2)).tcl) \
	  $$(wildcard flow/$(1)/setup.tcl flow/$(1)/$(2).tcl) $$($(1)_SDC) $$(GRADE_PERIODS) $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS) \
	  $$(if $$(filter $(2),$$(CORNER_STAGES)),$$($(1)_MACRO_FAST_LIBS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	@echo "flow: $(1) $(2)"
	@mkdir -p $(BUILD)/$(1)/logs
	@flock $(BUILD)/$(1)/.lock env $$($(1)_ENV) FLOW_INPUT=$(3) FLOW_OUTPUT=$(BUILD)/$(1)/$(2) \
	  $$(if $$(filter $(2),$$(CORNER_STAGES)),FLOW_FAST_LIBS="$$(FAST_LIBS) $$($(1)_MACRO_FAST_LIBS)") \
	  $$(PNR) $$(or $$($(1)_SCRIPT_$(2)),flow/lib/$(call stage_script,$(2)).tcl) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -ah '^flow:' $(BUILD)/$(1)/logs/$(2).log || true
	@! grep -aE '^\[WARNING STA-[0-9]+\] .*not found' $(BUILD)/$(1)/logs/$(2).log \
	  || { echo "flow: a constraint or setting matches nothing"; exit 1; }

$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).odb

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef

# $(1) block, $(2) corner, $(3) the kit's libraries, $(4) the variable that names its blocks' views at that corner.
# A level with hardened blocks stops without their views, because the model would time the blocks as empty.
define flow_views
$(BUILD)/$(1)/abstract/$(1)_$(2).lib: $(BUILD)/$(1)/abstract.inputs
	@echo "flow: $(1) abstract at the $(2) corner"
	$(if $(strip $($(1)_MACRO_LEFS)),$(if $(strip $($(4))),,@echo "flow: $(1) has hardened blocks but no $(2) views of them in $(4)"; exit 1))
	@mkdir -p $(BUILD)/$(1)/abstract
	@flock $(BUILD)/$(1)/.lock env $$($(1)_ENV) FLOW_LIBS="$(3) $($(4))" FLOW_CORNER=$(2) FLOW_INPUT=$(BUILD)/$(1)/final.odb \
	  FLOW_OUTPUT=$(BUILD)/$(1)/abstract/$(1) $$(PNR) flow/lib/abstract.tcl > $(BUILD)/$(1)/logs/abstract_$(2).log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/abstract_$(2).log; exit 1; }
	@grep -ah '^flow:' $(BUILD)/$(1)/logs/abstract_$(2).log
endef

# $(1) block
# <block>_SET_<grade> holds a speed grade's own settings, which <block>_SET adds to.
# <block>_SET holds one run's settings over the block's own (flow/<block>/setup.tcl), each NAME=VALUE,
# so that a run is named by one make command, e.g. make sched_top-final sched_top_SET="hold_margin=5".
# The stages write them to $(BUILD)/<block>/settings, and a later make without them reads them from
# there, so that a report on the same folder does not build the block again with other settings.
define flow_block
$(1)_SET ?= $$(strip $$(file <$(BUILD)/$(1)/settings))
$(1)_SETTINGS = $$(SYNTH_SETTINGS) $$(PNR_SETTINGS) $$(VT_LIST) $$(DONT_USE) $$(GRADE)
$(1)_ENV = FLOW_DESIGN=$(1) FLOW_BLOCK_DIR=flow/$(1) FLOW_PLATFORM=$$(PLATFORM_DIR) \
  FLOW_LEFS="$$(LEFS) $$($(1)_MACRO_LEFS)" FLOW_LIBS="$$(SLOW_LIBS) $$($(1)_MACRO_LIBS)" \
  FLOW_SDC=$$($(1)_SDC) FLOW_DONT_USE="$$(DONT_USE)" FLOW_SET='$$(strip $$($(1)_SET_$$(GRADE)) $$($(1)_SET))'

.PHONY: $(1)-routed-picture $(1) $(1)-synth $(addprefix $(1)-,$(FLOW_STAGES) recover) $(1)-report $(1)-picture $(1)-abstract $(1)-check $(1)-gds

# Synthesis
$(BUILD)/$(1)/synth.inputs: FORCE
	@flow/lib/stamp.sh $$@ '$$($(1)_SETTINGS) $$(SYNTH_DONT_USE)' $$($(1)_RTL) $$($(1)_SDC) $$(GRADE_PERIODS) tools/synth.tcl \
	  $$($(1)_MACRO_LIBS)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	@echo "flow: $(1) synthesis"
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@flock $(BUILD)/$(1)/.lock env DESIGN=$(1) SYNTH_RTL="$$($(1)_RTL)" SYNTH_SDC=$$($(1)_SDC) SYNTH_SDC_DIR=$$(SYNTH_SDC_DIR) \
	  SYNTH_LIBS="$$(SLOW_LIBS) $$($(1)_MACRO_LIBS)" SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" SYNTH_THREADS=$$(SYNTH_THREADS) \
	  SYNTH_EFFORT=$$(SYNTH_EFFORT) SYNTH_NETLIST=$$@.new \
	  $$(SYNTH) > $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -40 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@mv $$@.new $$@
	@cp $$($(1)_SDC) $(BUILD)/$(1)/synth.sdc
	@python3 scripts/cell_count.py --lef $$(LEFS) $$($(1)_MACRO_LEFS) -- $$@ | tee $(BUILD)/$(1)/reports/synth_cells.txt

$(1)-synth: $(BUILD)/$(1)/synth.v

$$(eval $$(call flow_stage,$(1),floorplan,$(BUILD)/$(1)/synth.v))
$$(eval $$(call flow_stage,$(1),powergrid,$(BUILD)/$(1)/floorplan.odb))
$$(eval $$(call flow_stage,$(1),scan,$(BUILD)/$(1)/powergrid.odb))
$$(eval $$(call flow_stage,$(1),place_first,$(BUILD)/$(1)/scan.odb))
$$(eval $$(call flow_stage,$(1),stitch,$(BUILD)/$(1)/place_first.odb))
$$(eval $$(call flow_stage,$(1),place_global,$(BUILD)/$(1)/stitch.odb))
$$(eval $$(call flow_stage,$(1),resize,$(BUILD)/$(1)/place_global.odb))
$$(eval $$(call flow_stage,$(1),placed,$(BUILD)/$(1)/resize.odb))
$$(eval $$(call flow_stage,$(1),clock,$(BUILD)/$(1)/placed.odb))
$$(eval $$(call flow_stage,$(1),global_route,$(BUILD)/$(1)/clock.odb))
$$(if $$($(1)_SCRIPT_recover),$$(eval $$(call flow_stage,$(1),recover,$(BUILD)/$(1)/global_route.odb)))
$$(eval $$(call flow_stage,$(1),route,$(BUILD)/$(1)/$$(if $$($(1)_SCRIPT_recover),recover,global_route).odb))
$$(eval $$(call flow_stage,$(1),eco,$(BUILD)/$(1)/route.odb))
$$(eval $$(call flow_stage,$(1),final,$(BUILD)/$(1)/eco.odb))

$(1): $(BUILD)/$(1)/placed.odb

# Layout stream of the final block, with the kit's cells merged in
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/lib/gds.py
	@echo "flow: $(1) stream"
	@$$(PYTHON_EXE) flow/lib/gds.py --def $$< --lef $$(LEFS) $$($(1)_MACRO_LEFS) --cells $$(CELL_GDS) $$($(1)_MACRO_GDS) \
	  --output $$@ 2>&1 | tee $(BUILD)/$(1)/logs/gds.log
	@test -s $$@

$(1)-gds: $(BUILD)/$(1)/final.gds

# Timing and area after placement
$(BUILD)/$(1)/report.inputs: $(BUILD)/$(1)/placed.odb FORCE
	@flow/lib/stamp.sh $$@ '$$($(1)_SETTINGS)' $(BUILD)/$(1)/placed.odb flow/lib/common.tcl tools/layout.tcl flow/lib/report.tcl \
	  $$(wildcard flow/$(1)/setup.tcl flow/$(1)/report.tcl) $$($(1)_SDC) $$(GRADE_PERIODS) $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS)

$(BUILD)/$(1)/reports/placed_timing.txt: $(BUILD)/$(1)/report.inputs
	@echo "flow: $(1) report"
	@mkdir -p $(BUILD)/$(1)/reports
	@flock $(BUILD)/$(1)/.lock env $$($(1)_ENV) FLOW_INPUT=$(BUILD)/$(1)/placed.odb $$(PNR) flow/lib/report.tcl > $$@.new 2>&1 \
	  || { tail -40 $$@.new; exit 1; }
	@mv $$@.new $$@
	@grep -ah '^flow:' $$@

$(1)-report: $(BUILD)/$(1)/reports/placed_timing.txt

# Picture of the placed block
doc/images/$(1)$(GRADE_NAME)_placed.png: $(BUILD)/$(1)/placed.def flow/lib/picture.tcl
	@echo "flow: $(1) picture"
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen FLOW_LEFS="$$(LEFS) $$($(1)_MACRO_LEFS)" FLOW_INPUT=$$< FLOW_OUTPUT=$$@ \
	  FLOW_RESOLUTION=$$(or $$($(1)_PICTURE_RESOLUTION),0.18) \
	  $$(OPENROAD) flow/lib/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1
	@test -s $$@ || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }

$(1)-picture: doc/images/$(1)$(GRADE_NAME)_placed.png

# Picture of the routed block
doc/images/$(1)$(GRADE_NAME)_routed.png: $(BUILD)/$(1)/final.def flow/lib/picture.tcl
	@echo "flow: $(1) routed picture"
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen FLOW_LEFS="$$(LEFS) $$($(1)_MACRO_LEFS)" FLOW_INPUT=$$< FLOW_OUTPUT=$$@ FLOW_ROUTES=1 \
	  FLOW_RESOLUTION=$$(or $$($(1)_ROUTED_PICTURE_RESOLUTION),0.3) \
	  $$(OPENROAD) flow/lib/picture.tcl > $(BUILD)/$(1)/logs/picture_routed.log 2>&1
	@test -s $$@ || { tail -20 $(BUILD)/$(1)/logs/picture_routed.log; exit 1; }

$(1)-routed-picture: doc/images/$(1)$(GRADE_NAME)_routed.png

# Abstract and timing models of the final block, each corner in a session of its own
$(BUILD)/$(1)/abstract.inputs: $(BUILD)/$(1)/final.odb FORCE
	@flow/lib/stamp.sh $$@ '$$($(1)_SETTINGS)' $(BUILD)/$(1)/final.odb flow/lib/common.tcl tools/layout.tcl flow/lib/abstract.tcl \
	  $$(wildcard flow/$(1)/setup.tcl) $$($(1)_SDC) $$(GRADE_PERIODS) $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS) $$($(1)_MACRO_FAST_LIBS) \
	  $$($(1)_MACRO_TYPICAL_LIBS)

$$(eval $$(call flow_views,$(1),slow,$$(SLOW_LIBS),$(1)_MACRO_LIBS))
$$(eval $$(call flow_views,$(1),fast,$$(FAST_LIBS),$(1)_MACRO_FAST_LIBS))
$$(eval $$(call flow_views,$(1),typical,$$(TYPICAL_LIBS),$(1)_MACRO_TYPICAL_LIBS))

$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/abstract/$(1)_slow.lib

$(1)-abstract: $(BUILD)/$(1)/abstract/$(1)_slow.lib $(BUILD)/$(1)/abstract/$(1)_fast.lib $(BUILD)/$(1)/abstract/$(1)_typical.lib

# Placed block against its floorplan, scan and threshold voltage targets
$(1)-check: $(BUILD)/$(1)/placed.def
	@python3 scripts/check_floorplan.py $$< --targets flow/$(1)/targets.toml --settings flow/$(1)/setup.tcl \
	  --lef $$(LEFS) $$($(1)_MACRO_LEFS)
	@python3 scripts/check_utilization.py $$< --lef $$(LEFS) $$($(1)_MACRO_LEFS)
	@python3 scripts/check_vt_share.py $$< --lef $$(LEFS) $$($(1)_MACRO_LEFS)
endef
