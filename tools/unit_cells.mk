# CELLS BY UNIT
# Each unit is synthesized alone by the rules of the chip's synthesis, and the core and top levels with the units
# as black boxes. The table compares their sum with the chip's netlist, which must be built first.
UNIT_CELLS_DIR = $(FLOW_BUILD)/unit_cells
UNIT_CELLS_TABLE = tools/unit_cells.csv
UNIT_MODULES = rmii_mac tdm_wheel ingress_parser fdb queue_mgr egress_sched tx_fetch csr spi_slave mdio_master \
	jtag_tap mbist_ctrl sram_1p_512x64 sram_2p_512x16 sram_2p_512x32 sram_1p_512x32
UNIT_LEVELS = $(UNIT_MODULES) pktbuf_core pktbuf

# The units take the class count that the top sets, not their own default of 4.
UNIT_NUM_CLASSES := $(shell sed -n 's/^ *parameter int NUM_CLASSES = \([0-9]*\).*/\1/p' rtl/pktbuf.sv)
unit_parameters = $(if $(filter ingress_parser queue_mgr egress_sched csr,$(1)),NUM_CLASSES=$(UNIT_NUM_CLASSES))
unit_blackboxes = $(if $(filter pktbuf_core,$(1)),$(UNIT_MODULES),$(if $(filter pktbuf,$(1)),pktbuf_core))
UNIT_CLOCKS := $(shell $(PYTHON) -c 'import json; print(" ".join(c["port"] + "=" + str(c["period_ns"]) for c in json.load(open("design.json"))["clocks"]))')

unit-cells: $(UNIT_CELLS_TABLE)

$(UNIT_CELLS_DIR)/files.f: $(RTL_FILES)
	@mkdir -p $(UNIT_CELLS_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) > $@

$(UNIT_CELLS_DIR)/%.cells: $(UNIT_CELLS_DIR)/files.f tools/unit_cells.tcl tools/synth_rules.tcl tools/unit_cells.mk
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAMS="$(SRAMS)" SYNTH_THREADS=$(TOOL_THREADS) UNIT_CLOCKS="$(UNIT_CLOCKS)" \
	  $(GATESYN) tools/unit_cells.tcl $* $(UNIT_CELLS_DIR)/files.f $@ "$(call unit_parameters,$*)" "$(call unit_blackboxes,$*)" \
	  > $(UNIT_CELLS_DIR)/$*.log 2>&1 || { tail -20 $(UNIT_CELLS_DIR)/$*.log; exit 1; }

$(UNIT_CELLS_DIR)/chip.counts: $(SYNTH_NETLIST_FILES)
	@mkdir -p $(UNIT_CELLS_DIR)
	$(GATESYN) counts $(foreach l,$(EQ_LIBS),--lib $(l)) --top pktbuf -o $@ $< > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(UNIT_CELLS_TABLE): $(foreach level,$(UNIT_LEVELS),$(UNIT_CELLS_DIR)/$(level).cells) $(UNIT_CELLS_DIR)/chip.counts \
	$(SYNTH_NETLIST_FILES) tools/unit_cells.py
	$(PYTHON) tools/unit_cells.py --dir $(UNIT_CELLS_DIR) --chip-counts $(UNIT_CELLS_DIR)/chip.counts \
	  --chip-netlist $(SYNTH_NETLIST_FILES) --num-classes $(UNIT_NUM_CLASSES) --out $@

.PHONY: unit-cells
