# HAND-OFF VIEWS
# The views come from the final database in sessions of one corner or one mode, run one after another. The slow
# and fast SPEF of the final timing are copied, and the typical corner's is extracted in its own session.
HANDOFF_DIR ?= $(PROJECT)/build/handoff
HANDOFF_RUN = $(HANDOFF_DIR)/run
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift mbist
HANDOFF_VIEWS = pktbuf.gds pktbuf.lef pktbuf.v pktbuf_pg.v $(foreach corner,$(HANDOFF_CORNERS),pktbuf_$(corner).lib) \
	$(foreach corner,$(HANDOFF_CORNERS),pktbuf_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),pktbuf_$(mode).sdc)
HANDOFF_COPIES = pktbuf.gds=$(ECO_RESULTS)/6_final_filled.gds pktbuf.v=$(ECO_RESULTS)/6_final.v \
	pktbuf_slow.spef=$(TIMING_DIR)/final/pktbuf_slow.spef pktbuf_fast.spef=$(TIMING_DIR)/final/pktbuf_fast.spef
# Board load of an RMII output in constraints/electrical.tcl, in pF.
HANDOFF_LOAD = 10.0

HANDOFF_SESSION = PROJECT=$(PROJECT) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAMS="$(SRAMS)" \
	HANDOFF_DB=$(ECO_RESULTS)/6_final.odb HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_RUN=$(HANDOFF_RUN)
define handoff_session
	$(2) $(HANDOFF_SESSION) $(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF_RUN)/$(1).log 2>&1 || \
	  { tail -20 $(HANDOFF_RUN)/$(1).log; exit 1; }
	@grep -E '^(session|slack|abstract)' $(HANDOFF_RUN)/$(1).log
endef

handoff: $(HANDOFF_DIR)/manifest.tsv

$(HANDOFF_DIR)/manifest.tsv: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final_filled.gds \
	$(TIMING_DIR)/final/func_slow.log $(TIMING_DIR)/final/func_fast.log $(CONSTRAINTS) flow/handoff.tcl flow/handoff.mk \
	scripts/handoff_manifest.py
	rm -rf $(HANDOFF_RUN) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS) manifest.tsv)
	mkdir -p $(HANDOFF_RUN)
	$(foreach copy,$(HANDOFF_COPIES),cp $(lastword $(subst =, ,$(copy))) $(HANDOFF_DIR)/$(firstword $(subst =, ,$(copy)));)
	$(call handoff_session,liberty_slow,HANDOFF_STEP=liberty HANDOFF_CORNER=slow HANDOFF_SPEF=$(HANDOFF_DIR)/pktbuf_slow.spef)
	$(call handoff_session,liberty_typ,HANDOFF_STEP=liberty HANDOFF_CORNER=typ HANDOFF_SPEF=$(HANDOFF_DIR)/pktbuf_typ.spef)
	$(call handoff_session,liberty_fast,HANDOFF_STEP=liberty HANDOFF_CORNER=fast HANDOFF_SPEF=$(HANDOFF_DIR)/pktbuf_fast.spef)
	$(call handoff_session,sdc_func,HANDOFF_STEP=sdc HANDOFF_MODE=func HANDOFF_SPEF=$(HANDOFF_DIR)/pktbuf_slow.spef)
	$(call handoff_session,sdc_shift,HANDOFF_STEP=sdc HANDOFF_MODE=shift)
	$(call handoff_session,sdc_mbist,HANDOFF_STEP=sdc HANDOFF_MODE=mbist)
	$(call handoff_session,layout,HANDOFF_STEP=layout)
	$(PYTHON) scripts/handoff_manifest.py write --dir $(HANDOFF_DIR) --views $(HANDOFF_VIEWS) \
	  --copied $(subst $(PROJECT)/,,$(HANDOFF_COPIES))

# CHECK OF THE VIEWS
# Every view is read back in a fresh session. HANDOFF_DIR may name another folder of views, and a view that is
# missing, empty, changed since the manifest or unreadable fails the target.
check-handoff:
	@mkdir -p $(HANDOFF_RUN); status=0; \
	$(PYTHON) scripts/handoff_manifest.py check --dir $(HANDOFF_DIR) --views $(HANDOFF_VIEWS) || status=1; \
	HANDOFF_STEP=check $(HANDOFF_SESSION) $(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF_RUN)/check.log 2>&1; \
	session=$$?; grep -E '^(PASS|FAIL)' $(HANDOFF_RUN)/check.log; \
	if [ $$session -ne 0 ]; then echo "FAIL read-back session ended with status $$session"; status=1; fi; \
	$(PYTHON) scripts/handoff_figures.py --dir $(HANDOFF_DIR) --load $(HANDOFF_LOAD) || status=1; \
	if [ $$status -eq 0 ]; then echo "check-handoff passed"; else echo "check-handoff failed"; fi; exit $$status

.PHONY: handoff check-handoff
