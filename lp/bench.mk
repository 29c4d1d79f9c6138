# RELEASE 4.0 BENCH RUNS
# The bench's twelve runs, the extra runs of the mask, INFO and read hold,
# and the framing runs of the level's clock gates, on one design at the
# level's clk period: the patched RTL folder, or a netlist.
LP_BENCH_DIR := build/lp-bench
LP_BENCH := $(LP_DIR)/model/ibfb_model.sv $(LP_DIR)/tb/ibfb_tb_pkg.sv $(LP_DIR)/tb/ibfb_tb.sv
LP_DESIGN_FILE := lp/ibfb_lp.json
LP_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(LP_DESIGN_FILE)"))["clocks"][0]["period_ns"])')
LP_BENCH_RUNS = $(shell python3 -c 'import json; \
	print(" ".join(run.replace(" ", ",") for run in json.load(open("$(LP_DESIGN_FILE)"))["bench"]["plusargs"]))')
LP_FRAMING_RUNS := reframe_phase0 relock_missing first_lock phase_landing
LP_EXTRA_RUNS := $(addprefix +test=,$(ECO3_MASK_RUNS) $(LP_FRAMING_RUNS))

.PHONY: lp-bench-runs lp-bench-seen-failing

# A run's plusargs are joined by commas in the lists, and its folder is
# named after them.
lp-bench-runs: DESIGN ?= $(LP_DIR)
lp-bench-runs: $(LP_DIR)/patched
	@test -n "$(LP_PERIOD_NS)" || (echo "lp-bench-runs: no clk period in $(LP_DESIGN_FILE)"; exit 1)
	@runs_dir=$(LP_BENCH_DIR)/runs/$(subst /,_,$(patsubst %.v,%,$(DESIGN))); passed=0; failed=""; \
	for run in $(LP_BENCH_RUNS) $(LP_EXTRA_RUNS); do \
		name=$$(echo $$run | tr -d +); \
		if tools/simulate.sh $$runs_dir/$$name $(DESIGN) ibfb_tb "BENCH PASS" $(LP_BENCH) \
			$$(echo $$run | tr , ' ') +period_ns=$(LP_PERIOD_NS); then passed=$$((passed + 1)); \
		else failed="$$failed $$name"; fi; \
	done; \
	grep -h "^FIGURE" $$runs_dir/test=workload/sim.log; \
	if [ -n "$$failed" ]; then echo "lp-bench-runs: FAIL on $(DESIGN), $$passed passed, failed:$$failed"; exit 1; fi; \
	echo "lp-bench-runs: PASS on $(DESIGN), $$passed runs at $(LP_PERIOD_NS) ns"

# SEEN FAILING
# Each bad run must end with the bench's failure line and the given text.
# A run that passes, or fails without that line (it did not build, or was
# stopped), fails the target.
LP_FAILING_DIR := $(LP_BENCH_DIR)/failing
LP_BAD_TAP := $(LP_FAILING_DIR)/bad_tap
LP_GATED_INPUT := $(LP_FAILING_DIR)/gated_input
LP_BAD_MODEL := $(LP_FAILING_DIR)/bad_model/ibfb_model.sv

# The base-layer field's failure texts stand in variables. The one of
# both_resets holds an open parenthesis, which an argument of call cannot.
LP_BOTH_RESETS_FIELD_1 := INFO reads 0x125 after both resets, expected 0x115 (test
LP_FIELD_1 := INFO reads 0x125, expected 0x115 (REVISION 1, BASE_LAYERS 1, MODES 5)

# Run folder, design, failure text, plusargs, and a model in place of the
# level's own
define lp_expect_failure
	if tools/simulate.sh $(LP_FAILING_DIR)/$(1) $(2) ibfb_tb "BENCH PASS" \
		$(or $(5),$(LP_DIR)/model/ibfb_model.sv) $(LP_DIR)/tb/ibfb_tb_pkg.sv $(LP_DIR)/tb/ibfb_tb.sv $(4) \
		+period_ns=$(LP_PERIOD_NS) > $(LP_FAILING_DIR)/$(1).log 2>&1; then \
		echo "lp-bench-seen-failing: $(1) passed"; status=1; \
	elif grep -q -F "BENCH FAIL $(3)" $(LP_FAILING_DIR)/$(1)/sim.log; then \
		echo "lp-bench-seen-failing: $(1): $$(grep -m 1 '^BENCH FAIL' $(LP_FAILING_DIR)/$(1)/sim.log)"; \
	else \
		echo "lp-bench-seen-failing: $(1) did not end with the expected failure"; tail -3 $(LP_FAILING_DIR)/$(1).log; \
		status=1; \
	fi;
endef

# Tap 5 of mode 3 takes the coefficient of tap 4 in the multiply-accumulate
# unit.
$(LP_BAD_TAP)/rtl: $(LP_DIR)/patched
	rm -rf $@ && mkdir -p $(LP_BAD_TAP) && cp -r $(LP_DIR)/rtl $@
	sed -i 's/coefficient_word = coefficients\[e\*24 +: 24\];/coefficient_word = coefficients[(e == 29 ? 28 : e)*24 +: 24];/' \
		$@/ibfb_mac.sv
	grep -q "e == 29 ? 28 : e" $@/ibfb_mac.sv || (rm -rf $@; exit 1)

# The forward input register loads only inside the window of the framing in
# force, so a slice 0 that a new framing puts in the old gap is lost.
$(LP_GATED_INPUT)/rtl: $(LP_DIR)/patched
	rm -rf $@ && mkdir -p $(LP_GATED_INPUT) && cp -r $(LP_DIR)/rtl $@
	sed -i 's/^\( *\)input_slice <= slice_data;/\1if (~slice_number[5]) input_slice <= slice_data;/' $@/ibfb_forward.sv
	grep -q "if (~slice_number\[5\]) input_slice <= slice_data;" $@/ibfb_forward.sv || (rm -rf $@; exit 1)

# Each bank's read-data word loads one edge after the macro's output is
# new, through a second stage on its read flag. The word then takes the
# next read's output, which for a tap above the history depth is an
# unwritten row, so the simulator's unknown reaches the kicks first.
LP_LATE_READ := $(LP_FAILING_DIR)/late_read_data

$(LP_LATE_READ)/rtl: $(LP_DIR)/patched
	rm -rf $@ && mkdir -p $(LP_LATE_READ) && cp -r $(LP_DIR)/rtl $@
	sed -i -e 's/^\( *\)memory_read <= memory_select & ~memory_write;/\1read_early <= memory_select \& ~memory_write;\n\1memory_read <= read_early;/' \
		-e 's/^\( *\)logic \( *\)memory_read;/\1logic \2read_early;\n&/' \
		-e 's/^\( *\)memory_read <= 1.b0;/&\n\1read_early <= 1\x27b0;/' $@/ibfb_bank.sv
	grep -q "memory_read <= read_early;" $@/ibfb_bank.sv && grep -q "logic *read_early;" $@/ibfb_bank.sv \
		&& grep -q "read_early <= 1'b0;" $@/ibfb_bank.sv || (rm -rf $@; exit 1)

# The sequencer's PHASE copy loads one edge late, on the registered write
# strobe, so a marker captured at the edge at which PHASE is written still
# frames with the old PHASE.
LP_LATE_PHASE_COPY := $(LP_FAILING_DIR)/late_phase_copy

$(LP_LATE_PHASE_COPY)/rtl: $(LP_DIR)/patched
	rm -rf $@ && mkdir -p $(LP_LATE_PHASE_COPY) && cp -r $(LP_DIR)/rtl $@
	sed -i '/u_phase_copy_gate/,/);/s/^\( *\.enable *\)(phase_write)/\1(phase_copy_write)/' $@/ibfb_sequencer.sv
	grep -q "\.enable *(phase_copy_write)" $@/ibfb_sequencer.sv || (rm -rf $@; exit 1)

# The model puts the base-layer field one bit too low in its INFO word.
$(LP_BAD_MODEL): $(LP_DIR)/patched
	mkdir -p $(@D)
	sed 's/(base_layers << 4)/(base_layers << 3)/' $(LP_DIR)/model/ibfb_model.sv > $@
	grep -q "base_layers << 3" $@ || (rm -f $@; exit 1)

lp-bench-seen-failing: $(LP_DIR)/patched $(LP_BAD_TAP)/rtl $(LP_GATED_INPUT)/rtl $(LP_LATE_READ)/rtl \
	$(LP_LATE_PHASE_COPY)/rtl $(LP_BAD_MODEL)
	@test -n "$(LP_PERIOD_NS)" || (echo "lp-bench-seen-failing: no clk period in $(LP_DESIGN_FILE)"; exit 1)
	@status=0; \
	$(call lp_expect_failure,bad_tap_workload,$(LP_BAD_TAP),kick mismatch at clk edge,+test=workload) \
	$(call lp_expect_failure,bad_tap_commit,$(LP_BAD_TAP),kick mismatch at clk edge,+test=commit) \
	$(call lp_expect_failure,bad_tap_mask_walk_one,$(LP_BAD_TAP),kick mismatch at clk edge,+test=mask_walk_one) \
	$(call lp_expect_failure,revision_0_workload,$(LP_DIR),INFO reads 0x125$(comma) expected 0x25,+test=workload +revision=0) \
	$(call lp_expect_failure,revision_0_both_resets,$(LP_DIR),INFO reads 0x125 after both resets$(comma) expected 0x25,+test=both_resets +revision=0) \
	$(call lp_expect_failure,revision_0_info_revision,$(LP_DIR),INFO reads 0x125$(comma) expected 0x25,+test=info_revision +revision=0) \
	$(call lp_expect_failure,base_layers_1_workload,$(LP_DIR),$(LP_FIELD_1),+test=workload +base_layers=1) \
	$(call lp_expect_failure,base_layers_1_both_resets,$(LP_DIR),$(LP_BOTH_RESETS_FIELD_1),+test=both_resets +base_layers=1) \
	$(call lp_expect_failure,base_layers_1_info_revision,$(LP_DIR),$(LP_FIELD_1),+test=info_revision +base_layers=1) \
	$(call lp_expect_failure,base_layers_1_read_hold,$(LP_DIR),$(LP_FIELD_1),+test=read_hold +base_layers=1) \
	$(call lp_expect_failure,bad_model_workload,$(LP_DIR),model INFO word,+test=workload,$(LP_BAD_MODEL)) \
	$(call lp_expect_failure,gated_input_reframe_phase0,$(LP_GATED_INPUT),kick mismatch at clk edge,+test=reframe_phase0) \
	$(call lp_expect_failure,gated_input_relock_missing,$(LP_GATED_INPUT),kick mismatch at clk edge,+test=relock_missing) \
	$(call lp_expect_failure,gated_input_first_lock,$(LP_GATED_INPUT),kick mismatch at clk edge,+test=first_lock) \
	$(call lp_expect_failure,late_read_data_workload,$(LP_LATE_READ),kick output unknown at clk edge,+test=workload) \
	$(call lp_expect_failure,late_read_data_reframe_phase0,$(LP_LATE_READ),kick output unknown at clk edge,+test=reframe_phase0) \
	$(call lp_expect_failure,late_phase_copy_phase_landing,$(LP_LATE_PHASE_COPY),kick mismatch at clk edge,+test=phase_landing) \
	exit $$status
