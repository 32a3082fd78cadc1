PROJECT := $(CURDIR)

include flow/config.mk
include tools/tools.mk

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON ?= python3

.PHONY: all synth floorplan place cts grt route gds eco final fill signoff timing timing-cts timing-grt timing-route timing-final flow-ci equiv-ci early \
	check-floorplan triage picture picture-routed picture-final figure-final tool-versions FORCE
all: place

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes, so a stage reruns only then. Paths count
# from the build folder or the project, so a build folder can be moved.
STAMPS = $(FLOW_BUILD)/stamps
define content_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) | sed 's| $(FLOW_BUILD)/| |; s| $(PROJECT)/| |'; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

# RTL
# The file list is the design's own where design.json exists.
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || \
	echo $(wildcard rtl/*_pkg.sv) $(filter-out $(wildcard rtl/*_pkg.sv),$(wildcard rtl/*.sv)))
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

# SYNTHESIS
SYNTH_DIR = $(FLOW_BUILD)/synth
$(eval $(call content_stamp,synth,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/synth_rules.tcl tools/tools.mk,$(SRAMS)))

synth: $(SYNTH_NETLIST_FILES)

$(SYNTH_NETLIST_FILES): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) > $(SYNTH_DIR)/files.f
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$@,$(SYNTH_DIR)/stages,$(SYNTH_DIR)/files.f)

# LAYOUT
ORFS_WORK = $(FLOW_BUILD)/orfs
RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
LOGS = $(ORFS_WORK)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) FLOW_BUILD=$(FLOW_BUILD) NUM_CORES=$(TOOL_THREADS)
FLOORPLAN_SCRIPTS = flow/floorplan.py flow/floorplan.toml flow/pad_ring.tcl flow/keep.tcl flow/scan_swap.tcl \
	flow/macros.tcl flow/mac_regions.tcl flow/rows.tcl flow/tracks.tcl flow/pdn.tcl flow/pad_plates.tcl flow/config.mk \
	tools/tools.mk

$(eval $(call content_stamp,floorplan,$(SYNTH_NETLIST_FILES) $(CONSTRAINTS) $(FLOORPLAN_SCRIPTS),))
$(eval $(call content_stamp,global_place,$(STAMPS)/floorplan.sha flow/scan_stitch.tcl flow/scan_constraints.tcl,))
$(eval $(call content_stamp,place,$(STAMPS)/global_place.sha flow/open_channels.tcl flow/place_repair.tcl \
	flow/place_legal_repair.tcl,))
$(eval $(call content_stamp,cts,$(STAMPS)/place.sha flow/cts_repair.tcl flow/sram_clock_lead.tcl flow/shift_mode.tcl,))
$(eval $(call content_stamp,grt,$(STAMPS)/cts.sha flow/route_prepare.tcl flow/route_report.tcl,))
$(eval $(call content_stamp,route,$(STAMPS)/grt.sha,))
$(eval $(call content_stamp,gds,$(STAMPS)/route.sha flow/seal_ring.sh,))

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha $(SYNTH_NETLIST_FILES)
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST_FILES) $(foreach l,$(ADDITIONAL_LEFS),--lef $(l)) \
	  --die "$(DIE_AREA)" --core "$(CORE_AREA)" --out $(FLOORPLAN_OUT)
	@mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST_FILES) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place.sha $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CLOCK TREES AND HOLD
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha $(RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts

# ROUTING
# Global routing is judged on its own before the detailed route starts.
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# GDS
# The kit's script draws the seal ring, which the merge places round the die.
SEAL_RING = $(FLOW_BUILD)/seal_ring/sealring.gds
gds: $(RESULTS)/6_final.gds

$(SEAL_RING): $(STAMPS)/gds.sha
	flow/seal_ring.sh $(DIE_AREA) $@

# The final report runs without extraction, which stops at the pad nets there, and routed timing comes from
# timing-route.
$(RESULTS)/6_final.gds: $(STAMPS)/gds.sha $(RESULTS)/5_route.odb $(SEAL_RING)
	$(ORFS) SEAL_GDS=$(SEAL_RING) RCX_RULES= do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ECO ON THE ROUTED LAYOUT
# The last misses are repaired on a copy of the routed database, in a flow variant of its own from which the GDS
# is written. Each round judges one corner in one mode, as sign-off does: setup, slew and hold at the slow
# corner, then hold at the fast corner, in the functional and then the shift constraints.
ECO_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco
ECO_DIR = $(FLOW_BUILD)/eco
ECO_ROUNDS = slow_func slow_shift fast_func fast_shift
$(eval $(call content_stamp,eco,$(STAMPS)/route.sha flow/eco.tcl flow/clock_eco.tcl flow/corner_spef.tcl $(CONSTRAINTS),$(ECO_ROUNDS)))
$(eval $(call content_stamp,eco_gds,$(STAMPS)/eco.sha flow/seal_ring.sh,))

eco: $(ECO_RESULTS)/5_route.odb
final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/5_route.odb: $(STAMPS)/eco.sha $(RESULTS)/5_route.odb
	@rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR) $(ECO_RESULTS)
	@start=$(RESULTS)/5_route.odb; for round in $(ECO_ROUNDS); do \
	  mkdir -p $(ECO_DIR)/$$round; \
	  echo "ECO round $$round"; \
	  ECO_IN=$$start ECO_OUT=$(ECO_DIR)/$$round/eco.odb ECO_CORNER=$${round%_*} ECO_MODE=$${round#*_} \
	    ECO_REPORTS=$(ECO_DIR)/$$round PROJECT=$(PROJECT) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    SRAMS="$(SRAMS)" $(LAYOUT_RUN) flow/eco.tcl > $(ECO_DIR)/$$round/eco.log 2>&1 || \
	    { tail -20 $(ECO_DIR)/$$round/eco.log; exit 1; }; \
	  grep -E '^(before the ECO|after the ECO)|FLW-0930' $(ECO_DIR)/$$round/eco.log; \
	  start=$(ECO_DIR)/$$round/eco.odb; \
	done; cp $$start $@
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco_gds.sha $(ECO_RESULTS)/5_route.odb $(SEAL_RING)
	$(ORFS) FLOW_VARIANT=eco SEAL_GDS=$(SEAL_RING) RCX_RULES= do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# DENSITY FILL
# The kit's filler datatypes are added to a copy of the final GDS, which the density rules then judge.
FILL_PYTHON = $(or $(PYTHON_EXE),python3)
fill: $(ECO_RESULTS)/6_final_filled.gds

$(ECO_RESULTS)/6_final_filled.gds: $(ECO_RESULTS)/6_final.gds flow/fill.py
	$(FILL_PYTHON) flow/fill.py $< $@

# The final database, DEF and netlist are written with the GDS.
$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.gds
	@test -f $@

# CI CHECKS OF THE FLOW
# Global placement must leave no unconstrained endpoint, no constraint that matches nothing, no illegal macro
# and no supply pin off its net.
CHECK_DIR = $(FLOW_BUILD)/checks
MODES = flow func shift mbist

flow-ci: $(RESULTS)/3_3_place_gp.odb
	@mkdir -p $(CHECK_DIR)
	@status=0; for mode in $(MODES); do \
	  CHECK_DB=$(RESULTS)/3_3_place_gp.odb CHECK_MODE=$$mode PROJECT=$(PROJECT) \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAMS="$(SRAMS)" \
	    $(LAYOUT_RUN) flow/checks.tcl > $(CHECK_DIR)/$$mode.log 2>&1 || status=1; \
	  $(PYTHON) flow/check_log.py $(CHECK_DIR)/$$mode.log || status=1; \
	done; exit $$status

# EQUIVALENCE OF THE CI NETLIST
# The netlist after global placement, scan stitched, against the RTL.
EQ_DIR = $(FLOW_BUILD)/equivalence
equiv-ci: $(RESULTS)/3_3_place_gp.odb $(SYNTH_NETLIST_FILES)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	CHECK_DB=$< NETLIST_OUT=$(EQ_DIR)/netlist_placed.v EQ_NETLIST_OUT=$(EQ_DIR)/netlist_scan_off.v \
	  $(LAYOUT_RUN) flow/eq_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	$(PYTHON) flow/eq_pads.py $(EQ_DIR)/netlist_scan_off.v $(EQ_DIR)/in/netlist.v
	$(call reference,$(EQ_DIR)/reference.v,$(SYNTH_DIR)/files.f)
	$(PYTHON) flow/eq_pads.py $(EQ_DIR)/reference.v $(EQ_DIR)/in/ref.v --may-lack
	cp $(EQ_DIR)/reference.v.boxes $(EQ_DIR)/in/ref.v.boxes
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(call equivalence,$(EQ_DIR))

# HAND-OFF
# Sign-off reads the placed layout as DEF.
$(FLOW_BUILD)/pktbuf_placed.def: $(RESULTS)/3_place.odb
	CHECK_DB=$< CHECK_DEF=$@ $(LAYOUT_RUN) flow/write_def.tcl > $(FLOW_BUILD)/write_def.log 2>&1 || { tail -20 $(FLOW_BUILD)/write_def.log; exit 1; }

# A picture of the placed layout, drawn by OpenROAD from the DEF.
picture: $(FLOW_BUILD)/pktbuf_placed.png
$(FLOW_BUILD)/pktbuf_placed.png: $(FLOW_BUILD)/pktbuf_placed.def
	PICTURE_DEF=$< PICTURE_PNG=$@ PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAMS="$(SRAMS)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

# A picture of the routed layout, from its own DEF.
$(FLOW_BUILD)/pktbuf_routed.def: $(RESULTS)/5_route.odb
	CHECK_DB=$< CHECK_DEF=$@ $(LAYOUT_RUN) flow/write_def.tcl > $(FLOW_BUILD)/write_def_routed.log 2>&1 || { tail -20 $(FLOW_BUILD)/write_def_routed.log; exit 1; }

picture-routed: $(FLOW_BUILD)/pktbuf_routed.png
$(FLOW_BUILD)/pktbuf_routed.png: $(FLOW_BUILD)/pktbuf_routed.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAMS="$(SRAMS)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(FLOW_BUILD)/picture_routed.log 2>&1

# A picture of the final layout, from the DEF that sign-off reads.
picture-final: $(FLOW_BUILD)/pktbuf_final.png
$(FLOW_BUILD)/pktbuf_final.png: $(ECO_RESULTS)/6_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAMS="$(SRAMS)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(FLOW_BUILD)/picture_final.log 2>&1

# The README's picture of the final layout, at 4 um a pixel.
figure-final: $(ECO_RESULTS)/6_final.def flow/picture.tcl
	PICTURE_UM_PER_PIXEL=4.0 PICTURE_DEF=$< PICTURE_PNG=doc/figures/pktbuf_final.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  SRAM_DIR=$(SRAM_DIR) SRAMS="$(SRAMS)" QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl \
	  > $(FLOW_BUILD)/figure_final.log 2>&1

early: $(FLOW_BUILD)/pktbuf_placed.def
	signoff run signoff/pktbuf.toml --early $< --out build/signoff-early

check-floorplan: $(FLOW_BUILD)/pktbuf_placed.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) flow/check_floorplan.py --def $< --floorplan $(FLOORPLAN_OUT)/floorplan.json \
	  --chains $(RESULTS)/scan_chains.tsv --config flow/config.mk --settings flow/floorplan.toml \
	  --limits signoff/pktbuf.limits.toml $(foreach l,$(ADDITIONAL_LEFS),--lef $(l))

# TIMING AT PLACEMENT
# Setup at the slow corner in the functional and BIST modes, with placement parasitics.
TIMING_DIR = $(FLOW_BUILD)/timing
TIMING_MODES ?= func mbist
timing: $(foreach m,$(TIMING_MODES),$(TIMING_DIR)/$(m).rpt)

$(TIMING_DIR)/%.rpt: $(RESULTS)/3_place.odb $(CONSTRAINTS)
	@mkdir -p $(TIMING_DIR)
	CHECK_DB=$< CHECK_MODE=$* TIMING_REPORT=$@ PROJECT=$(PROJECT) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	  SRAMS="$(SRAMS)" $(LAYOUT_RUN) flow/timing.tcl > $(TIMING_DIR)/$*.log 2>&1 || { tail -20 $(TIMING_DIR)/$*.log; exit 1; }
	grep -E '^(wns|tns|worst slack)' $(TIMING_DIR)/$*.log

# TIMING OF LATER STAGES
# Each mode and corner is timed in a session of its own, with the parasitics that the stage has.
STAGE_MODES = func shift mbist
define stage_timing
$(TIMING_DIR)/$(1)/$(2)_$(3).log: $(4) $(CONSTRAINTS) flow/stage_timing.tcl flow/corner_spef.tcl
	@mkdir -p $$(@D)
	CHECK_DB=$(4) CHECK_MODE=$(2) CHECK_CORNER=$(3) STAGE_PARASITICS=$(5) TIMING_OUT=$$(@D) PROJECT=$(PROJECT) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAMS="$(SRAMS)" $(LAYOUT_RUN) flow/stage_timing.tcl \
	  > $$@.part 2>&1 || { tail -20 $$@.part; exit 1; }
	mv $$@.part $$@
	grep -E '^(slack|tree|lead)' $$@
endef
stage_logs = $(foreach mode,$(STAGE_MODES),$(foreach corner,$(CORNERS),$(TIMING_DIR)/$(1)/$(mode)_$(corner).log))
$(foreach mode,$(STAGE_MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call stage_timing,cts,$(mode),$(corner),$(RESULTS)/4_cts.odb,placement))\
  $(eval $(call stage_timing,grt,$(mode),$(corner),$(RESULTS)/5_1_grt.odb,global_routing))\
  $(eval $(call stage_timing,route,$(mode),$(corner),$(RESULTS)/5_route.odb,extracted))\
  $(eval $(call stage_timing,final,$(mode),$(corner),$(ECO_RESULTS)/6_final.odb,extracted))))
timing-cts: $(call stage_logs,cts)
timing-grt: $(call stage_logs,grt)
timing-route: $(call stage_logs,route)
timing-final: $(call stage_logs,final)

TIMING_REPORTS ?= $(foreach m,$(TIMING_MODES),$(TIMING_DIR)/$(m).rpt)
triage: $(TIMING_REPORTS)
	$(PYTHON) flow/triage.py $(TIMING_REPORTS)

tool-versions:
	@$(TOOL_VERSIONS)

# OTHER TARGETS
# Each part of the project keeps its targets in a make include of its own folder.
-include $(filter-out flow/config.mk tools/tools.mk,$(sort $(wildcard */*.mk)))

# SIGN-OFF
# The layout is rebuilt to its final GDS, the sign-off command judges it, with power and drop of the lighter
# workload in a run of their own, and the own checks run on the final layout and netlist. Every step runs, and
# the target fails if any of them failed.
FINAL_DEF = $(ECO_RESULTS)/6_final.def
FINAL_NETLIST = $(ECO_RESULTS)/6_final.v
OWN_CHECKS = check-utilization check-clocks check-latency check-xprop check-assertions check-status-crossing check-scan \
	check-bist check-bist-sdf

POWER_OTHER = -D workload=workload -D power_mode=func -D power_from=window_start_ns -D power_to=window_end_ns

signoff: final fill timing-final
	@status=0; signoff run signoff/pktbuf.toml || status=1; \
	signoff run signoff/pktbuf.toml --only power,ir $(POWER_OTHER) --out build/signoff-workload || status=1; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check DEF=$(FINAL_DEF) SPEF=$(TIMING_DIR)/final/pktbuf_CORNER.spef \
	    NETLIST=$(FINAL_NETLIST) || { status=1; echo "FAILED $$check"; }; \
	done; exit $$status

# RECORD
# runs/signoff.csv holds the main figures that sign-off's record check compares every later run with, within 2%.
# It is written by sign-off itself from the checks whose figures it records; renew it only after a change that
# is meant to move them, and commit it.
RECORD_CHECKS = bench,size,placement,routing,power,slack,constrained,exceptions

record: final fill
	signoff run signoff/pktbuf.toml --only $(RECORD_CHECKS) --record --out build/signoff-record

.PHONY: record

# CONTINUOUS INTEGRATION
# The landing checks: sign-off's checks of the sources and bench with mutants, the reference model's tests, the RTL
# assertions, the MBIST_STATUS crossing and the bench's MDIO monitor, and the flow through placement with its checks, the equivalence proof, the early sign-off and the floorplan targets.
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

ci: ci-signoff ci-model check-assertions check-status-crossing check-mdio-monitor flow-ci equiv-ci early check-floorplan

ci-signoff:
	signoff run signoff/pktbuf.toml --only $(CI_SIGNOFF_CHECKS) --out build/signoff-ci

ci-model:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) -m pytest -q tests/test_ref_model.py

.PHONY: ci ci-signoff ci-model
