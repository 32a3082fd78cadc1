PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT
FLOW_BUILD ?= $(PROJECT)/build/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
        RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# DESIGN
export DESIGN_NAME = pktbuf
export DESIGN_NICKNAME = pktbuf
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/pktbuf.v
export SDC_FILE = $(PROJECT)/constraints/flow.sdc
# Later stages lose SDC_FILE, so the hooks read the constraints by this name.
export FLOW_SDC = $(SDC_FILE)

# MACROS AND CORNERS
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast

# FLOORPLAN
# The die and core follow from the pad ring: seal ring 70, bond pad 70, pad 180 and a ring gap of 40 um a side.
# The core's lower and upper edges lie on the 3.78 um row grid of the die, and its sides on the 0.48 um site grid.
# The core holds the routed cell area of the trial layout (1.108 mm2 of cells, 1.820 mm2 of SRAMs) at 55.3%,
# under the planned 56%: 2,304 x 2,298.24 um (608 rows), in a die of 3,024 um a side.
export DIE_AREA = 0 0 3024 3024
export CORE_AREA = 360 362.88 2664 2661.12
export FLOORPLAN_OUT = $(FLOW_BUILD)/floorplan
export FOOTPRINT_TCL = $(PROJECT)/flow/pad_ring.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/keep.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/macros.tcl
# The floorplan keeps cells off the macros itself, and the channels must stay open for the bank registers.
export MACRO_PLACE_HALO = 0 0
export MAC_REGION_DEPTH = 220
# Density that global placement may reach in the bank channels, in percent.
export CHANNEL_DENSITY = 15
export TAPCELL_TCL = $(PROJECT)/flow/rows.tcl
export MAKE_TRACKS = $(PROJECT)/flow/tracks.tcl
export PDN_TCL = $(PROJECT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT)/flow/pad_plates.tcl
export DONT_BUFFER_PORTS = 1
export DONT_USE_CELLS += sg13g2_IOPad*

# SCAN
export SCAN_CHAINS = 8
export SCAN_BALANCE = 0.05

# PLACE
# The pad ring places every terminal, so the first global placement is the timing-driven one, and the chains follow it.
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PROJECT)/flow/open_channels.tcl
export POST_RESIZE_TCL = $(PROJECT)/flow/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT)/flow/scan_constraints.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/place_legal_repair.tcl

# CLOCK TREE
# Liberty's fanout limit of 8 binds the clock nets too. Timing is repaired in the hook, once the constraints
# are read again behind the tree.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT)/flow/scan_constraints.tcl
export POST_CTS_TCL = $(PROJECT)/flow/cts_repair.tcl
# Hold into the SRAMs needs a margin of 0.1 ns.
export HOLD_SLACK_MARGIN = 0.1

# ROUTE
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/route_report.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
# Decap cells break M1.b beside the rails, so the rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
