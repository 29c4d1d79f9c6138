# RELEASE 2.0 BENCH RUNS
# The bench's twelve runs and the extra runs of the mask, INFO and read
# hold, on one design: the patched RTL folder, or a netlist. Sign-off's
# bench check takes the twelve alone, so the extra runs of a netlist are
# made here.
M4_BENCH_DIR := build/m4-bench
M4_BENCH := $(M4_DIR)/model/ibfb_model.sv $(M4_DIR)/tb/ibfb_tb_pkg.sv $(M4_DIR)/tb/ibfb_tb.sv
M4_PERIOD_NS := 6.944
M4_BENCH_RUNS = $(shell python3 -c 'import json; \
	print(" ".join(run.replace(" ", ",") for run in json.load(open("m4/ibfb_m4.json"))["bench"]["plusargs"]))')
M4_EXTRA_RUNS := $(addprefix +test=,$(ECO3_MASK_RUNS))

.PHONY: m4-bench-runs m4-bench-seen-failing

# A run's plusargs are joined by commas in the lists, and its folder is
# named after them.
m4-bench-runs: DESIGN ?= $(M4_DIR)
m4-bench-runs: $(M4_DIR)/patched
	@runs_dir=$(M4_BENCH_DIR)/runs/$(subst /,_,$(patsubst %.v,%,$(DESIGN))); passed=0; failed=""; \
	for run in $(M4_BENCH_RUNS) $(M4_EXTRA_RUNS); do \
		name=$$(echo $$run | tr -d +); \
		if tools/simulate.sh $$runs_dir/$$name $(DESIGN) ibfb_tb "BENCH PASS" $(M4_BENCH) \
			$$(echo $$run | tr , ' ') +period_ns=$(M4_PERIOD_NS); then passed=$$((passed + 1)); \
		else failed="$$failed $$name"; fi; \
	done; \
	grep -h "^FIGURE" $$runs_dir/test=workload/sim.log; \
	if [ -n "$$failed" ]; then echo "m4-bench-runs: FAIL on $(DESIGN), $$passed passed, failed:$$failed"; exit 1; fi; \
	echo "m4-bench-runs: PASS on $(DESIGN), $$passed runs"

# SEEN FAILING
# Each bad run must end with the bench's failure line and the given text.
# A run that passes, or fails without that line (it did not build, or was
# stopped), fails the target.
M4_FAILING_DIR := $(M4_BENCH_DIR)/failing
M4_BAD_TAP := $(M4_FAILING_DIR)/bad_tap
M4_BAD_MODEL := $(M4_FAILING_DIR)/bad_model/ibfb_model.sv
comma := ,

# Run folder, design, failure text, plusargs, and a model in place of the
# derivative's own
define m4_expect_failure
	if tools/simulate.sh $(M4_FAILING_DIR)/$(1) $(2) ibfb_tb "BENCH PASS" \
		$(or $(5),$(M4_DIR)/model/ibfb_model.sv) $(M4_DIR)/tb/ibfb_tb_pkg.sv $(M4_DIR)/tb/ibfb_tb.sv $(4) \
		+period_ns=$(M4_PERIOD_NS) > $(M4_FAILING_DIR)/$(1).log 2>&1; then \
		echo "m4-bench-seen-failing: $(1) passed"; status=1; \
	elif grep -q -F "BENCH FAIL $(3)" $(M4_FAILING_DIR)/$(1)/sim.log; then \
		echo "m4-bench-seen-failing: $(1): $$(grep -m 1 '^BENCH FAIL' $(M4_FAILING_DIR)/$(1)/sim.log)"; \
	else \
		echo "m4-bench-seen-failing: $(1) did not end with the expected failure"; tail -3 $(M4_FAILING_DIR)/$(1).log; status=1; \
	fi;
endef

# Tap 5 of mode 3 takes the coefficient of tap 4 in the multiply-accumulate
# unit. Mode 3 exists only from four modes on.
$(M4_BAD_TAP)/rtl: $(M4_DIR)/patched
	rm -rf $@ && mkdir -p $(M4_BAD_TAP) && cp -r $(M4_DIR)/rtl $@
	sed -i 's/coefficient_word = coefficients\[e\*24 +: 24\];/coefficient_word = coefficients[(e == 29 ? 28 : e)*24 +: 24];/' \
		$@/ibfb_mac.sv
	grep -q "e == 29 ? 28 : e" $@/ibfb_mac.sv || (rm -rf $@; exit 1)

# The model puts REVISION one bit too high in its INFO word.
$(M4_BAD_MODEL): $(M4_DIR)/patched
	mkdir -p $(@D)
	sed 's/return (revision << 8) | modes;/return (revision << 9) | modes;/' $(M4_DIR)/model/ibfb_model.sv > $@
	grep -q "revision << 9" $@ || (rm -f $@; exit 1)

m4-bench-seen-failing: $(M4_DIR)/patched $(M4_BAD_TAP)/rtl $(M4_BAD_MODEL)
	@status=0; \
	$(call m4_expect_failure,bad_tap_workload,$(M4_BAD_TAP),kick mismatch at clk edge,+test=workload) \
	$(call m4_expect_failure,bad_tap_commit,$(M4_BAD_TAP),kick mismatch at clk edge,+test=commit) \
	$(call m4_expect_failure,bad_tap_mask_walk_one,$(M4_BAD_TAP),kick mismatch at clk edge,+test=mask_walk_one) \
	$(call m4_expect_failure,revision_0_workload,$(M4_DIR),INFO reads 0x104$(comma) expected 0x4,+test=workload +revision=0) \
	$(call m4_expect_failure,revision_0_both_resets,$(M4_DIR),INFO reads 0x104 after both resets,+test=both_resets +revision=0) \
	$(call m4_expect_failure,revision_0_info_revision,$(M4_DIR),INFO reads 0x104$(comma) expected 0x4,+test=info_revision +revision=0) \
	$(call m4_expect_failure,revision_7_read_hold,$(M4_DIR),INFO reads 0x104$(comma) expected 0x704,+test=read_hold +revision=7) \
	$(call m4_expect_failure,bad_model_workload,$(M4_DIR),model INFO word,+test=workload,$(M4_BAD_MODEL)) \
	exit $$status
