# ------------------------------------------------------------------------------
# sim.mk  Four-state simulator command and options
# ------------------------------------------------------------------------------

# ==============================================================================
# Four-state simulation
# ==============================================================================
# SIM_4STATE compiles and runs in one call: sources come through -f, the top
# through SIM_4STATE_TOP, and plusargs follow. It exits non-zero on an error
# message or a failed assertion. Registers start unknown.
SIM_4STATE          := poppy sim
SIM_4STATE_THREADS  := 4
SIM_4STATE_FLAGS    := --threads $(SIM_4STATE_THREADS) --build-threads $(SIM_4STATE_THREADS) \
                       --timescale 1ns/1ps
SIM_4STATE_FILES    := -f
SIM_4STATE_TOP      := --top
SIM_4STATE_SEED     := --seed

# ==============================================================================
# Activity dump
# ==============================================================================
# A run for switching activity dumps every net of the design as VCD. Its
# registers start at 0 rather than unknown, so that the flops that no reset
# or load reaches before the window toggle as they would in silicon.
SIM_4STATE_VCD        := -vcd
SIM_4STATE_ZERO_START := --x-initial 0

# ==============================================================================
# Random start
# ==============================================================================
# The module named second and everything below it start from register values
# drawn with the seed given first, and run in two states.
sim_4state_random_start = --two-state=random:$(1) --two-state-module $(2)
