# Simulator command lines

SIM_THREADS := 4
SIM_TIMESCALE := 1ns/1ps

# Verilator builds the testbench as sign-off does
VERILATOR := verilator
VERILATOR_FLAGS := --binary --timing -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) \
	--timescale $(SIM_TIMESCALE) --assert -Wno-fatal -Wno-lint -Wno-style -O2

# sim_build FOLDER TOP FILES
sim_build = $(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(1) --top-module $(2) -o $(2) $(3)

# sim_binary FOLDER TOP
sim_binary = $(1)/$(2)

# Poppy compiles and runs in one step, in four states
POPPY := poppy
POPPY_FLAGS := --build-threads $(SIM_THREADS) --threads 1 --timescale $(SIM_TIMESCALE)

# four_state_run FOLDER TOP FILES PLUSARGS
four_state_run = $(POPPY) sim $(POPPY_FLAGS) --cache $(1) --top $(2) $(3) $(4)

# four_state_define NAME, among the FILES of four_state_run
four_state_define = +define+$(1)

# The four-state simulator's message for a failed assertion
FOUR_STATE_ASSERT_FAILED := ProcAssertFail
