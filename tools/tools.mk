# Tools and their options

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_THREADS := 4
SYNTH_EFFORT := 2
SYNTH_SDC_DIR := /opt/signoff
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Placement and routing
PNR_TOOL := laypnr
PNR_THREADS := 4
PNR = $(PNR_TOOL) -exit -no_init -no_splash -threads $(PNR_THREADS)

# Simulation and equivalence
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Settings that change a synthesized netlist
SYNTH_SETTINGS = $(SYNTH_TOOL) effort=$(SYNTH_EFFORT)
PNR_SETTINGS = $(PNR_TOOL)
