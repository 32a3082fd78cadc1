# FOUR-STATE SIMULATION
# The project's own checks that need unknowns, or run a netlist on the kit's Verilog models, use Poppy.
POPPY ?= poppy
FOUR_STATE_SIM = $(POPPY) sim --threads $(CHECK_THREADS) +define+FUNCTIONAL --timescale 1ns/1ps
FOUR_STATE_NETLIST_SIM = $(FOUR_STATE_SIM) -nospecify
