.PHONY: check-latency check-xprop check-assertions check-status-crossing check-mdio-monitor check-scan check-bist \
	check-bist-sdf check-utilization check-clocks

CHECKS_BUILD ?= $(CURDIR)/build/checks
PYTHON ?= python3
VERILATOR ?= verilator
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 60
RUN_CHECK = $(PYTHON) scripts/run_check.py --timeout $(CHECK_TIMEOUT)

# MODELS AND SOURCES
# The four-state simulator, FOUR_STATE_SIM, is named in tools/checks_tools.mk.
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
KIT_SRAM_MODELS = $(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
	RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT_REF)/sg13g2_sram/verilog/$(m).v)
# The project's macro models put a fault layer before the kit's behavioural cores, so that a testbench can
# plant memory faults. Sign-off simulates the same models.
SRAM_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v views/sram_models.sv
DESIGN_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# LATENCY IN THE CORE
# LATENCY_ARGS passes plusargs to the bench, such as +bound=30.
LATENCY_BUILD = $(CHECKS_BUILD)/latency
LATENCY_ARGS ?=
VERILATE = $(VERILATOR) --binary --timing -j $(CHECK_THREADS) --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint \
	-Wno-style -Wno-MODDUP -Wno-PINMISSING -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD

check-latency:
	rm -rf $(LATENCY_BUILD) && mkdir -p $(LATENCY_BUILD)
	$(VERILATE) --top-module latency_tb -Mdir $(LATENCY_BUILD)/obj -o latency_tb tests/models/kit_cells.sv \
	  $(KIT_SRAM_MODELS) $(DESIGN_FILES) tests/latency/latency_tb.sv > $(LATENCY_BUILD)/build.log 2>&1 || \
	  { tail -20 $(LATENCY_BUILD)/build.log; echo "FAIL the bench did not build"; echo "0 passed, 1 failed"; exit 1; }
	$(RUN_CHECK) --log $(LATENCY_BUILD)/sim.log -- $(LATENCY_BUILD)/obj/latency_tb $(LATENCY_ARGS)

# UNKNOWN START
XPROP_BUILD = $(CHECKS_BUILD)/xprop

check-xprop:
	rm -rf $(XPROP_BUILD) && mkdir -p $(XPROP_BUILD)
	$(RUN_CHECK) --log $(XPROP_BUILD)/sim.log -- $(FOUR_STATE_SIM) --top xprop_tb $(KIT_CELL_MODELS) \
	  $(KIT_SRAM_MODELS) $(DESIGN_FILES) tests/xprop/xprop_tb.sv

# RTL ASSERTIONS
# The multicycle paths to spi_miso, mdc and mdio rest on assertions in spi_slave and mdio_master, and the hold cuts
# at the reset synchronizers' clears and on the held words rest on the assertions that ASSERT_BINDS binds to every
# rst_sync and cdc_word. The sign-off bench may not reach inside the design, so these run here, in every run of
# the bench. ASSERT_RUNS picks runs, written as in design.json with commas for spaces.
# ASSERT_SWAP lists copies of RTL files that replace the files of the same name, to show the check failing.
BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')
ASSERT_BUILD = $(CHECKS_BUILD)/assertions
ASSERT_BINDS = tests/assertions/crossing_checks.sv
ASSERT_RUNS ?= $(BENCH_RUNS)
ASSERT_SWAP ?=
ASSERT_DESIGN_FILES = $(foreach file,$(DESIGN_FILES),$(or $(filter %/$(notdir $(file)),$(ASSERT_SWAP)),$(file)))

check-assertions:
	rm -rf $(ASSERT_BUILD) && mkdir -p $(ASSERT_BUILD)
	@test -n "$(ASSERT_RUNS)" || { echo "FAIL no bench run to take from design.json"; echo "0 passed, 1 failed"; exit 1; }
	@passed=0; failed=0; for run in $(ASSERT_RUNS); do \
	  name=$$(echo $$run | tr -d + | tr =, -_); \
	  echo "== $$name"; \
	  if $(RUN_CHECK) --bench --log $(ASSERT_BUILD)/$$name.log -- $(FOUR_STATE_SIM) -Itb --top pktbuf_tb \
	    $(KIT_CELL_MODELS) $(SRAM_MODELS) $(ASSERT_DESIGN_FILES) $(BENCH_FILES) $(ASSERT_BINDS) $$(echo $$run | tr , ' '); \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "runs: $$passed passed, $$failed failed"; test $$failed -eq 0

# MBIST_STATUS ACROSS THE CLOCK DOMAINS
# The TAP alone reads MBIST_STATUS from a modelled memory test engine, at two TCK rates and random phases against
# clk. The engine raises done two clk cycles before busy falls, and a synchronizer model in place of sync_cell
# resolves its first stage at random when its input moved just before the edge. Plain trials read the status as a
# march ends. Pause trials hold TCK low in Run-Test/Idle for a random time across a march's start, its end or an
# rst_n pulse, and read the status back to back after the pause. Every capture must be a value of the status table
# and must match the engine at the TCK edge two before the capture edge, or just before a change within the
# metastability window of that edge. No capture after busy may read busy 0 with done 0 or with other fail bits
# unless rst_n or an abort came between. The check also fails when too few first-stage samples fall near a change
# or too few changes of busy or done fall within the pauses. STATUS_TAP names the TAP under test, to show the check
# failing on another copy. STATUS_ARGS passes +trials=N, +pauses=N, +seed=N or +one_edge, which drops busy and
# raises done on one clk edge as the engine of release 1.0.1 did.
STATUS_BUILD = $(CHECKS_BUILD)/status_crossing
STATUS_TAP ?= rtl/jtag_tap.sv
STATUS_ARGS ?=
STATUS_TIMEOUT = 300

check-status-crossing:
	rm -rf $(STATUS_BUILD) && mkdir -p $(STATUS_BUILD)
	$(PYTHON) scripts/run_check.py --timeout $(STATUS_TIMEOUT) --need $(STATUS_TAP) --log $(STATUS_BUILD)/sim.log -- \
	  $(FOUR_STATE_SIM) -Itests/common --top status_crossing_tb $(KIT_CELL_MODELS) tests/status_crossing/metastable_sync.sv \
	  rtl/ctrl_buf.sv $(STATUS_TAP) tests/status_crossing/status_crossing_tb.sv $(STATUS_ARGS)

# THE BENCH'S MDIO MONITOR
# Known good and bad MDIO masters against the monitor that the bench uses. MDIO_PHY names the monitor under test.
MDIO_MONITOR_BUILD = $(CHECKS_BUILD)/mdio_monitor
MDIO_PHY ?= tb/mdio_phy.sv

check-mdio-monitor:
	rm -rf $(MDIO_MONITOR_BUILD) && mkdir -p $(MDIO_MONITOR_BUILD)
	$(VERILATE) --top-module mdio_monitor_tb -Mdir $(MDIO_MONITOR_BUILD)/obj -o mdio_monitor_tb tb/pktbuf_tb_pkg.sv \
	  $(MDIO_PHY) tests/mdio_monitor/mdio_monitor_tb.sv > $(MDIO_MONITOR_BUILD)/build.log 2>&1 || \
	  { tail -20 $(MDIO_MONITOR_BUILD)/build.log; echo "FAIL the bench did not build"; echo "0 passed, 1 failed"; exit 1; }
	$(RUN_CHECK) --log $(MDIO_MONITOR_BUILD)/sim.log -- $(MDIO_MONITOR_BUILD)/obj/mdio_monitor_tb

# SCAN SHIFT ON A NETLIST
# NETLIST names the netlist under test. By default it is the one that the layout writes after global placement,
# with the chains stitched.
SCAN_NETLIST = $(or $(NETLIST),$(FLOW_BUILD)/equivalence/netlist_placed.v)
SCAN_BUILD = $(CHECKS_BUILD)/scan

check-scan:
	rm -rf $(SCAN_BUILD) && mkdir -p $(SCAN_BUILD)
	$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) --include $(SCAN_BUILD)/scan_chains.svh \
	  --report $(SCAN_BUILD)/chains.tsv
	$(RUN_CHECK) --need $(SCAN_NETLIST) --log $(SCAN_BUILD)/sim.log -- $(FOUR_STATE_NETLIST_SIM) -Itests/common \
	  -I$(SCAN_BUILD) --top scan_tb $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $(SCAN_NETLIST) tests/scan/scan_tb.sv

# MEMORY BIST ON A NETLIST
# A march on good memories, then one march for each fault set of tb/mbist_fault_sets.svh, planted in the SRAM
# models. BIST_NETLIST names the netlist, and the synthesized one stands in by default.
BIST_NETLIST ?= $(or $(NETLIST),$(FLOW_BUILD)/synth/pktbuf.v)
BIST_BUILD = $(CHECKS_BUILD)/bist
BIST_TIMEOUT = 120
BIST_ARGS ?=

check-bist:
	rm -rf $(BIST_BUILD) && mkdir -p $(BIST_BUILD)
	$(PYTHON) scripts/run_check.py --timeout $(BIST_TIMEOUT) --need $(BIST_NETLIST) --log $(BIST_BUILD)/sim.log -- \
	  $(FOUR_STATE_NETLIST_SIM) -Itests/common -Itb --top bist_tb $(KIT_CELL_MODELS) $(SRAM_MODELS) $(BIST_NETLIST) \
	  tests/bist/bist_tb.sv $(BIST_ARGS)

# MEMORY BIST WITH THE LAYOUT'S DELAYS
# The same marches with the delays of the routed layout at the slow corner, which static timing writes from the
# netlist and BIST_SPEF. BIST_ARGS=+clk_ns=PERIOD changes the core clock. The kit cells' timing checks are only
# reported, in timing_checks.tsv, so a late path shows as a wrong compare.
BIST_SPEF ?= $(subst CORNER,slow,$(SPEF))
BIST_SDF_BUILD = $(CHECKS_BUILD)/bist_sdf
BIST_SDF = $(BIST_SDF_BUILD)/pktbuf_slow.sdf

check-bist-sdf:
	rm -rf $(BIST_SDF_BUILD) && mkdir -p $(BIST_SDF_BUILD)
	@test -f "$(BIST_NETLIST)" -a -f "$(BIST_SPEF)" || { echo "FAIL netlist or SPEF missing: $(BIST_NETLIST) $(BIST_SPEF)"; \
	  echo "0 passed, 1 failed"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAMS="$(SRAMS)" SDF_NETLIST=$(BIST_NETLIST) SDF_SPEF=$(BIST_SPEF) \
	  SDF_OUT=$(BIST_SDF) sta -threads $(CHECK_THREADS) -exit scripts/bist_sdf.tcl > $(BIST_SDF_BUILD)/sdf.log 2>&1
	@test -s $(BIST_SDF) || { tail -5 $(BIST_SDF_BUILD)/sdf.log; echo "FAIL no SDF was written"; echo "0 passed, 1 failed"; exit 1; }
	$(PYTHON) scripts/run_check.py --timeout 900 --need $(BIST_SDF) --log $(BIST_SDF_BUILD)/sim.log -- \
	  $(call FOUR_STATE_SDF_SIM,bist_tb.dut,$(BIST_SDF),$(SRAMS),$(BIST_SDF_BUILD)/timing_checks.tsv) -Itests/common -Itb \
	  --top bist_tb $(KIT_CELL_MODELS) $(SRAM_MODELS) $(BIST_NETLIST) tests/bist/bist_tb.sv $(BIST_ARGS)

# UTILIZATION OF THE ROUTED CORE
# Cells and macros over the core, fill and decap cells left out.
# DEF, and SPEF for the clocks, name the routed layout on the command line.
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef $(ADDITIONAL_LEFS)

check-utilization:
	$(PYTHON) scripts/utilization.py --def "$(DEF)" $(addprefix --lef ,$(LAYOUT_LEFS))

# CLOCK TREE
# Insertion and skew of the core clock over every sink, SRAM clock pins included, and each SRAM's lead on its
# interface registers, at the slow and the fast corner. CORNER in the SPEF's path stands for each corner.
CLOCKS_BUILD = $(CHECKS_BUILD)/clocks
CLOCK_CORNERS = slow fast

check-clocks:
	rm -rf $(CLOCKS_BUILD) && mkdir -p $(CLOCKS_BUILD)
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  $(PYTHON) scripts/run_check.py --timeout 600 --log $(CLOCKS_BUILD)/$$corner.log -- openroad -python -exit \
	    -threads $(CHECK_THREADS) scripts/clock_tree.py --def "$(DEF)" --spef "$(subst CORNER,$$corner,$(SPEF))" --corner $$corner \
	    --platform $(PLATFORM_DIR) --sram-dir $(SRAM_DIR) --srams "$(SRAMS)" || status=1; \
	done; exit $$status

# IR DROP MAPS
# IR_DIR names the ir folder of a sign-off run. IR_TOP_MV fixes the colour bar's top so that two workloads
# can share one scale.
.PHONY: ir-maps
IR_DIR ?=
IR_MAP_OUT ?= $(CURDIR)/build/irmap
IR_SCALE ?= 1.25
IR_TOP_MV ?=

ir-maps:
	@test -n "$(IR_DIR)" || { echo "IR_DIR must name the ir folder of a sign-off run"; exit 1; }
	$(PYTHON) scripts/ir_map.py $(IR_DIR) --out-dir $(IR_MAP_OUT) --summary $(IR_MAP_OUT)/summary.tsv \
	  --scale $(IR_SCALE) --die $(DIE_AREA) $(if $(IR_TOP_MV),--top-mv $(IR_TOP_MV))

# IR HOT SPOTS
# The strap geometry follows the core grid of the power grid script.
IR_STRAP_PITCH = 75.6
IR_STRAP_OFFSET = 13.6
IR_COLUMN_WIDTH = 2.2
IR_ROW_WIDTH = 6.0
IR_LABEL ?= run

.PHONY: ir-hot-spots
ir-hot-spots:
	@test -n "$(IR_DIR)" || { echo "IR_DIR must name the ir folder of a sign-off run"; exit 1; }
	mkdir -p $(IR_MAP_OUT)
	@for net in VDD VSS; do \
	  $(PYTHON) scripts/ir_hot_spots.py --voltage $(IR_DIR)/$$net.voltage.csv --net $$net --def $(FINAL_DEF) \
	    $(addprefix --lef ,$(ADDITIONAL_LEFS)) --pitch $(IR_STRAP_PITCH) --offset $(IR_STRAP_OFFSET) \
	    --column-width $(IR_COLUMN_WIDTH) --row-width $(IR_ROW_WIDTH) --label $(IR_LABEL) \
	    > $(IR_MAP_OUT)/hot_spots_$$net.tsv || exit 1; \
	  sed -n '1,/hot spots/p' $(IR_MAP_OUT)/hot_spots_$$net.tsv; \
	done
