comma := ,
space := $(subst ,, )

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
TOOL_THREADS ?= 4

# PLACE AND ROUTE
# The stock flow runs on the place-and-route tool, which takes OpenROAD's command line and scripts.
export OPENROAD_EXE := $(shell command -v $(LAYPNR))
LAYOUT_RUN = $(OPENROAD_EXE) -exit -no_init -threads $(TOOL_THREADS)

# CLOCK TREE
# The tree builder spends skew on data paths unless it is bounded. Its options replace the flow's own, so the
# cluster size is given again.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.5

# EXTRACTION
# Each pad joins its bond pad by overlapping shapes, without wires, and the extractor takes those 71 nets as open.
export EXTRACT_ARGS = -allow_connection_faults

# SYNTHESIS
# Run from the project root, where the constraints source their parts.
SYNTH_SCRIPT = $(PROJECT)/tools/synth.tcl
define synthesize
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAMS="$(SRAMS)" SYNTH_THREADS=$(TOOL_THREADS) \
	  $(GATESYN) --run-record $(1).record.json $(SYNTH_SCRIPT) $(1) $(2) $(3) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(1).log
endef

# REFERENCE FOR EQUIVALENCE
define reference
	$(GATESYN) ref --top pktbuf --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	  $(foreach m,$(SRAMS),--lib $(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
	  --findings $(1).findings -o $(1) -f $(2) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
endef

# EQUIVALENCE
# Registers are free, every clock is listed, and the check of glitches is off with several clocks.
# Scan is held off by its enable, and the netlist's copy has its scan outputs tied low as in the RTL.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder above them.
EQ_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
define equivalence
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'pktbuf'" "verilog_design2_top: 'pktbuf'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach l,$(EQ_LIBS),'$(l)'))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk', 'ref_clk', 'tck']" "hints: ['in/stages']" \
	  "control_rule: off" "constants: {scan_en: 0}" "budget_wall_s: 900" "threads: $(TOOL_THREADS)" \
	  "report_json: report.json" > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -E 'Verdict' eqcheck.log; exit $$status
endef

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version
