# RELEASE 3.0 BENCH RUNS
# The bench's twelve runs and the extra runs of the mask, INFO and read
# hold, on one design at the grade's clk period: the patched RTL folder, or
# a netlist. Sign-off's bench check takes the twelve alone, so the extra
# runs of a netlist are made here.
F160_BENCH_DIR := build/f160-bench
F160_BENCH := $(F160_DIR)/model/ibfb_model.sv $(F160_DIR)/tb/ibfb_tb_pkg.sv $(F160_DIR)/tb/ibfb_tb.sv
F160_DESIGN_FILE := f160/ibfb_f160.json
F160_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(F160_DESIGN_FILE)"))["clocks"][0]["period_ns"])')
F160_BENCH_RUNS = $(shell python3 -c 'import json; \
	print(" ".join(run.replace(" ", ",") for run in json.load(open("$(F160_DESIGN_FILE)"))["bench"]["plusargs"]))')
F160_EXTRA_RUNS := $(addprefix +test=,$(ECO3_MASK_RUNS))

.PHONY: f160-bench-runs f160-bench-seen-failing

# A run's plusargs are joined by commas in the lists, and its folder is
# named after them.
f160-bench-runs: DESIGN ?= $(F160_DIR)
f160-bench-runs: $(F160_DIR)/patched
	@test -n "$(F160_PERIOD_NS)" || (echo "f160-bench-runs: no clk period in $(F160_DESIGN_FILE)"; exit 1)
	@runs_dir=$(F160_BENCH_DIR)/runs/$(subst /,_,$(patsubst %.v,%,$(DESIGN))); passed=0; failed=""; \
	for run in $(F160_BENCH_RUNS) $(F160_EXTRA_RUNS); do \
		name=$$(echo $$run | tr -d +); \
		if tools/simulate.sh $$runs_dir/$$name $(DESIGN) ibfb_tb "BENCH PASS" $(F160_BENCH) \
			$$(echo $$run | tr , ' ') +period_ns=$(F160_PERIOD_NS); then passed=$$((passed + 1)); \
		else failed="$$failed $$name"; fi; \
	done; \
	grep -h "^FIGURE" $$runs_dir/test=workload/sim.log; \
	if [ -n "$$failed" ]; then echo "f160-bench-runs: FAIL on $(DESIGN), $$passed passed, failed:$$failed"; exit 1; fi; \
	echo "f160-bench-runs: PASS on $(DESIGN), $$passed runs at $(F160_PERIOD_NS) ns"

# SEEN FAILING
# Each bad run must end with the bench's failure line and the given text.
# A run that passes, or fails without that line (it did not build, or was
# stopped), fails the target.
F160_FAILING_DIR := $(F160_BENCH_DIR)/failing
F160_BAD_TAP := $(F160_FAILING_DIR)/bad_tap
F160_BAD_MODEL := $(F160_FAILING_DIR)/bad_model/ibfb_model.sv
comma := ,

# This failure text stands in a variable because it holds an open
# parenthesis, which an argument of call cannot.
F160_BOTH_RESETS_FIELD_0 := INFO reads 0x115 after both resets, expected 0x105 (test

# Run folder, design, failure text, plusargs, and a model in place of the
# grade's own
define f160_expect_failure
	if tools/simulate.sh $(F160_FAILING_DIR)/$(1) $(2) ibfb_tb "BENCH PASS" \
		$(or $(5),$(F160_DIR)/model/ibfb_model.sv) $(F160_DIR)/tb/ibfb_tb_pkg.sv $(F160_DIR)/tb/ibfb_tb.sv $(4) \
		+period_ns=$(F160_PERIOD_NS) > $(F160_FAILING_DIR)/$(1).log 2>&1; then \
		echo "f160-bench-seen-failing: $(1) passed"; status=1; \
	elif grep -q -F "BENCH FAIL $(3)" $(F160_FAILING_DIR)/$(1)/sim.log; then \
		echo "f160-bench-seen-failing: $(1): $$(grep -m 1 '^BENCH FAIL' $(F160_FAILING_DIR)/$(1)/sim.log)"; \
	else \
		echo "f160-bench-seen-failing: $(1) did not end with the expected failure"; tail -3 $(F160_FAILING_DIR)/$(1).log; \
		status=1; \
	fi;
endef

# Tap 5 of mode 3 takes the coefficient of tap 4 in the multiply-accumulate
# unit.
$(F160_BAD_TAP)/rtl: $(F160_DIR)/patched
	rm -rf $@ && mkdir -p $(F160_BAD_TAP) && cp -r $(F160_DIR)/rtl $@
	sed -i 's/coefficient_word = coefficients\[e\*24 +: 24\];/coefficient_word = coefficients[(e == 29 ? 28 : e)*24 +: 24];/' \
		$@/ibfb_mac.sv
	grep -q "e == 29 ? 28 : e" $@/ibfb_mac.sv || (rm -rf $@; exit 1)

# The port's core read data loads at every clk edge, not only at the access
# start, so a read returns STATUS as it stands when the port samples it.
F160_LATE_READ := $(F160_FAILING_DIR)/late_read_data

$(F160_LATE_READ)/rtl: $(F160_DIR)/patched
	rm -rf $@ && mkdir -p $(F160_LATE_READ) && cp -r $(F160_DIR)/rtl $@
	sed -i "s/^    if (access_start) begin\$$/    if (1'b1) begin/" $@/ibfb_regport.sv
	grep -A1 "if (1'b1) begin" $@/ibfb_regport.sv | grep -q "core_read_data <= core_read_value" || (rm -rf $@; exit 1)

# The model puts the base-layer field one bit too low in its INFO word.
$(F160_BAD_MODEL): $(F160_DIR)/patched
	mkdir -p $(@D)
	sed 's/(base_layers << 4)/(base_layers << 3)/' $(F160_DIR)/model/ibfb_model.sv > $@
	grep -q "base_layers << 3" $@ || (rm -f $@; exit 1)

f160-bench-seen-failing: $(F160_DIR)/patched $(F160_BAD_TAP)/rtl $(F160_LATE_READ)/rtl $(F160_BAD_MODEL)
	@test -n "$(F160_PERIOD_NS)" || (echo "f160-bench-seen-failing: no clk period in $(F160_DESIGN_FILE)"; exit 1)
	@status=0; \
	$(call f160_expect_failure,bad_tap_workload,$(F160_BAD_TAP),kick mismatch at clk edge,+test=workload) \
	$(call f160_expect_failure,bad_tap_commit,$(F160_BAD_TAP),kick mismatch at clk edge,+test=commit) \
	$(call f160_expect_failure,bad_tap_mask_walk_one,$(F160_BAD_TAP),kick mismatch at clk edge,+test=mask_walk_one) \
	$(call f160_expect_failure,revision_0_workload,$(F160_DIR),INFO reads 0x115$(comma) expected 0x15,+test=workload +revision=0) \
	$(call f160_expect_failure,revision_0_both_resets,$(F160_DIR),INFO reads 0x115 after both resets$(comma) expected 0x15,+test=both_resets +revision=0) \
	$(call f160_expect_failure,revision_0_info_revision,$(F160_DIR),INFO reads 0x115$(comma) expected 0x15,+test=info_revision +revision=0) \
	$(call f160_expect_failure,revision_7_read_hold,$(F160_DIR),INFO reads 0x115$(comma) expected 0x715,+test=read_hold +revision=7) \
	$(call f160_expect_failure,base_layers_0_workload,$(F160_DIR),INFO reads 0x115$(comma) expected 0x105 (REVISION 1$(comma) BASE_LAYERS 0$(comma) MODES 5),+test=workload +base_layers=0) \
	$(call f160_expect_failure,base_layers_0_both_resets,$(F160_DIR),$(F160_BOTH_RESETS_FIELD_0),+test=both_resets +base_layers=0) \
	$(call f160_expect_failure,base_layers_0_info_revision,$(F160_DIR),INFO reads 0x115$(comma) expected 0x105 (REVISION 1$(comma) BASE_LAYERS 0$(comma) MODES 5),+test=info_revision +base_layers=0) \
	$(call f160_expect_failure,base_layers_15_read_hold,$(F160_DIR),INFO reads 0x115$(comma) expected 0x1f5,+test=read_hold +base_layers=15) \
	$(call f160_expect_failure,bad_model_workload,$(F160_DIR),model INFO word,+test=workload,$(F160_BAD_MODEL)) \
	$(call f160_expect_failure,late_read_data_status,$(F160_LATE_READ),acknowledge at 37443.141 ns of access 0x48 (we 0 data 0x0) read 0x39 fits no allowed landing edge,+test=status) \
	exit $$status
