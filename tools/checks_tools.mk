# FOUR-STATE SIMULATION
# The project's own checks that need unknowns, or run a netlist on the kit's Verilog models, use Poppy.
POPPY ?= poppy
FOUR_STATE_SIM = $(POPPY) sim --threads $(CHECK_THREADS) +define+FUNCTIONAL --timescale 1ns/1ps
FOUR_STATE_NETLIST_SIM = $(FOUR_STATE_SIM) -nospecify

# A netlist run with the delays of an SDF file at their maximum, in the scope $(1), with the macros $(3) timed at their
# pins. Timing checks are written to the report $(4) and leave the flops' values alone.
empty :=
space := $(empty) $(empty)
comma := ,
FOUR_STATE_SDF_SIM = $(FOUR_STATE_SIM) -sdf max:$(1)=$(2) -sdf_macro $(subst $(space),$(comma),$(strip $(3))) \
	-tchk_report $(4)
