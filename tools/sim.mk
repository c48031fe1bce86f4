# Simulator commands

SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_BUILD ?= build/sim
SIM_TIMESCALE ?= 1ns/1ps

# Run a testbench in Poppy: $(call SIM_RUN,TOP,FILES,PLUSARGS)
SIM_RUN = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale $(SIM_TIMESCALE) \
	--top $(1) --seed $(SIM_SEED) $(2) $(3)

# Build a testbench with Verilator: $(call VERILATOR_BUILD,TOP,FILES,FOLDER)
VERILATOR_BUILD = verilator --binary --timing -j $(SIM_THREADS) --timescale $(SIM_TIMESCALE) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --x-initial unique --x-assign unique \
	--Mdir $(3) --top-module $(1) -o $(1) $(2)

# Run a Verilator testbench: $(call VERILATOR_RUN,TOP,FOLDER,PLUSARGS)
VERILATOR_RUN = $(2)/$(1) +verilator+seed+$(SIM_SEED) +verilator+rand+reset+2 $(3)

# Gate-level runs take the kit's cell models at zero delay
# Poppy lets every flop sample before any flop output moves, also behind clock buffers and
# gates, so zero-delay clock trees cause no shoot-through. Icarus does not, and shifted
# through two scan flops whose clocks were 20 buffers apart.
SIM_GATE_OPTIONS = -nospecify

# Gate-level activity
# Start a gate netlist from a random flop state, with memories and variables at 0, so that no X
# value stands for a state and every net's activity is known
SIM_GATE_START = -initreg random:$(SIM_SEED) --x-initial 0

# Run a testbench with a second top, counting each net's activity in SCOPE from tick FROM to the
# end of the run into a SAIF file: $(call SIM_ACTIVITY_RUN,TOP,SECOND_TOP,FILES,FILE,SCOPE,FROM)
SIM_ACTIVITY_RUN = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale $(SIM_TIMESCALE) \
	--top $(1) --top $(2) --seed $(SIM_SEED) $(3) --activity $(4) --activity-scope $(5) --activity-from $(6)

# Start the registers of one RTL module from random two-state values, as after power-on:
# $(call SIM_RTL_RANDOM_START,MODULE)
SIM_RTL_RANDOM_START = --two-state=random:$(SIM_SEED) --two-state-module $(1)
