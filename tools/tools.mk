# COMMANDS
SYNTHESIS := gatesyn
LAYOUT := laypnr
LAYOUT_FLAGS := -no_splash -threads 8
export LAYOUT_OPTIONS := tools/layout_options.tcl
export LAYOUT_ECO_OPTIONS := tools/layout_eco_options.tcl
export LAYOUT_M4_OPTIONS := tools/layout_m4_options.tcl
export LAYOUT_BANK_CLOCK_OPTIONS := tools/layout_bank_clock_options.tcl

# Under the strict run the layout tool stops where a constraint matches
# nothing or a value is guessed, and the run record tells pass or fail.
ifeq ($(STRICT),1)
LAYOUT_FLAGS += --no-guess
endif

# CONTENT STAMPS
# A stage reruns only when the content of one of its inputs changes: its
# stamp is rewritten, and so made newer, only when the sums differ.
$(FLOW_DIR)/%.inputs: FORCE | $(FLOW_DIR)
	@(sha256sum $(INPUTS_$*); echo "$(LAYOUT) $(LAYOUT_FLAGS)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/synth.inputs: FORCE | $(SYNTH_DIR)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR) $(SYNTH_DIR):
	mkdir -p $@

# SYNTHESIS
$(NETLIST): $(SYNTH_DIR)/synth.inputs
	$(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "FLOW-040|^cells|^area|^worst" $(SYNTH_DIR)/synth.log

# LAYOUT STAGES
$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.inputs
	$(LAYOUT) $(LAYOUT_FLAGS) -exit flow/$*.tcl > $(FLOW_DIR)/$*.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/$*.log; exit 1)
	@grep -E "^($*:|worst slack|tns)" $(FLOW_DIR)/$*.log || true

$(FLOW_DIR)/checks.done: $(FLOW_DIR)/checks.inputs
	@for mode in func shift; do \
		echo "$(LAYOUT) $(LAYOUT_FLAGS) -exit tools/checks_hook.tcl (mode $$mode)"; \
		MODE=$$mode $(LAYOUT) $(LAYOUT_FLAGS) -exit tools/checks_hook.tcl > $(FLOW_DIR)/checks_$$mode.log 2>&1 \
			|| { grep -E "checks:|ERROR" $(FLOW_DIR)/checks_$$mode.log; exit 1; }; \
		grep "^checks:" $(FLOW_DIR)/checks_$$mode.log; \
	done
	@touch $@

FORCE:
