MODEL_BUILD := build/qmodel
MODEL_TIMEOUT := 600
RUMUR := rumur
RUMUR_FLAGS := --threads 4
MODEL_CC := cc -O2 -mcx16

MODEL_PASS := qm_messages qm_pipeline
MODEL_HAZARDS := no_dr6 no_dr7_cells no_dr7_entries messages_no_entry_check

.PHONY: model model-tool model-pass model-hazards $(addprefix model-,$(MODEL_PASS) $(MODEL_HAZARDS))

model: model-tool model-pass model-hazards

# The verifier comes from Debian's packages, so a new machine installs it on first use.
model-tool:
	@command -v $(RUMUR) >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

model-pass: $(addprefix model-,$(MODEL_PASS))

model-hazards: $(addprefix model-,$(MODEL_HAZARDS))

# MODEL SOURCES
$(MODEL_BUILD)/qm_messages.m: model/qm_messages.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/qm_pipeline.m: model/qm_pipeline.m
	mkdir -p $(@D)
	cp $< $@

# Each hazard model flips one constant, and the grep fails the build if the flip missed.
$(MODEL_BUILD)/no_dr6.m: model/qm_pipeline.m
	mkdir -p $(@D)
	sed 's/^  DR6_FORWARD: true;/  DR6_FORWARD: false;/' $< > $@
	grep -q '^  DR6_FORWARD: false;' $@

$(MODEL_BUILD)/no_dr7_cells.m: model/qm_pipeline.m
	mkdir -p $(@D)
	sed 's/^  DR7_CELL_FORWARD: true;/  DR7_CELL_FORWARD: false;/' $< > $@
	grep -q '^  DR7_CELL_FORWARD: false;' $@

$(MODEL_BUILD)/no_dr7_entries.m: model/qm_pipeline.m
	mkdir -p $(@D)
	sed 's/^  DR7_ENTRY_FORWARD: true;/  DR7_ENTRY_FORWARD: false;/' $< > $@
	grep -q '^  DR7_ENTRY_FORWARD: false;' $@

$(MODEL_BUILD)/messages_no_entry_check.m: model/qm_messages.m
	mkdir -p $(@D)
	sed '/spare := spare - 1;/d' $< > $@
	! cmp -s $< $@

# VERIFIERS
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# RUNS
$(addprefix model-,$(MODEL_PASS)): model-%: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -A3 'State Space Explored' $(MODEL_BUILD)/$*.log

# A hazard run passes only when the verifier stops on the expected error. Without DR7 the
# next pop takes its address from a stale link word in DOUT, which the model holds as undefined.
model-no_dr6: $(MODEL_BUILD)/no_dr6.bin
	! timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/no_dr6.log 2>&1
	grep 'invariant "copies outstanding" failed' $(MODEL_BUILD)/no_dr6.log

model-no_dr7_cells: $(MODEL_BUILD)/no_dr7_cells.bin
	! timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/no_dr7_cells.log 2>&1
	grep 'read of undefined value in link_dout' $(MODEL_BUILD)/no_dr7_cells.log

model-no_dr7_entries: $(MODEL_BUILD)/no_dr7_entries.bin
	! timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/no_dr7_entries.log 2>&1
	grep 'read of undefined value in entry_head' $(MODEL_BUILD)/no_dr7_entries.log

model-messages_no_entry_check: $(MODEL_BUILD)/messages_no_entry_check.bin
	! timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/messages_no_entry_check.log 2>&1
	grep 'admitted copy without an entry' $(MODEL_BUILD)/messages_no_entry_check.log
