# RELEASE 4.0 POWER ESTIMATES
# The typical power of one layout stage on the activity of the bench's
# sustained run, simulated on that stage's netlist. The layouts are read as
# they stand, so no rule depends on them and none is rebuilt here.
ESTIMATE_DIR := build/lp-estimate
ESTIMATE_TABLE := $(ESTIMATE_DIR)/estimates.tsv
ESTIMATE_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("lp/ibfb_lp.json"))["clocks"][0]["period_ns"])')

# The activity is counted from the release of both resets.
ESTIMATE_FROM_NS := 120
ESTIMATE_FIGURES := total internal switching leakage clock sequential combinational macro
ESTIMATE_ECO3_SPEF := build/lp/breakdown/eco3/parasitics/typ_1p20V_25C.spef

.PHONY: lp-estimates lp-estimate-table lp-estimate-eco3 lp-estimate-eco3-extracted lp-estimate-seen-failing

# Run folder, layout, stage, netlist (written from the layout if empty), the
# folder that holds the bench's model/ and tb/, and sign-off's parasitics
# (estimated if empty). The run's row of the table goes to estimate.tsv.
define power_estimate
	@test -n "$(ESTIMATE_PERIOD_NS)" || (echo "power estimate: no clk period in lp/ibfb_lp.json"; exit 1)
	@rm -rf $(1) && mkdir -p $(1)
	@netlist=$(or $(4),$(1)/netlist.v); \
	if [ -z "$(4)" ]; then \
		NETLIST_LAYOUT=$(2) NETLIST=$$netlist openroad -no_splash -threads 4 -exit scripts/layout_netlist.tcl \
			> $(1)/netlist.log 2>&1; \
		grep "^layout_netlist: [0-9]" $(1)/netlist.log || { tail -5 $(1)/netlist.log; exit 1; }; \
	fi; \
	start=$$(date +%s); \
	tools/activity_sim.sh $(1)/simulation $$netlist ibfb_tb $(ESTIMATE_FROM_NS) \
		$(5)/model/ibfb_model.sv $(5)/tb/ibfb_tb_pkg.sv $(5)/tb/ibfb_tb.sv \
		+test=workload +period_ns=$(ESTIMATE_PERIOD_NS) || exit 1; \
	simulated=$$(date +%s); \
	POWER_LAYOUT=$(2) POWER_STAGE=$(3) POWER_ACTIVITY=$(1)/simulation/activity.saif POWER_SCOPE=ibfb_tb/dut \
		POWER_DIR=$(1) $(if $(6),POWER_SPEF=$(6)) openroad -no_splash -threads 4 -exit scripts/power_estimate.tcl \
		> $(1)/power.log 2>&1; status=$$?; \
	finished=$$(date +%s); \
	grep "^power_estimate:" $(1)/power.log; \
	if [ $$status -ne 0 ] || grep -q -E "^(Error|\[ERROR)|power_estimate: FAIL" $(1)/power.log; then \
		grep -E "^(Error|\[ERROR)" $(1)/power.log; echo "power estimate: FAIL, see $(1)/power.log"; exit 1; fi; \
	values=""; \
	for figure in $(ESTIMATE_FIGURES); do \
		value=$$(awk -v figure=$$figure '$$1 == "power_estimate:" && $$2 == figure && $$4 == "mW" {print $$3}' $(1)/power.log); \
		[ -n "$$value" ] || { echo "power estimate: FAIL, no $$figure figure in $(1)/power.log"; exit 1; }; \
		values="$$values\t$$value"; \
	done; \
	share=$$(awk '$$1 == "power_estimate:" && $$2 == "annotated" {print $$3}' $(1)/power.log); \
	parasitics=$$(sed -n 's/^power_estimate: stage .*, parasitics //p' $(1)/power.log); \
	[ -n "$$share" ] && [ -n "$$parasitics" ] || { echo "power estimate: FAIL, no annotation or parasitics line"; exit 1; }; \
	printf "$(notdir $(1))\t$(2)\t$(3)\t%s$$values\t%s\t%d\t%d\n" "$$parasitics" "$$share" \
		$$((simulated - start)) $$((finished - simulated)) > $(1)/estimate.tsv; \
	echo "power estimate: $(notdir $(1)) in $$((finished - start)) s"
endef

# RELEASE 1.0
# Stages of the five-mode block at 144 MHz, with the unpatched bench.
lp-estimate-ibfb-%:
	$(call power_estimate,$(ESTIMATE_DIR)/ibfb_$*,build/flow/$*.def,$*,,.)

# RELEASE 1.3
# The routed layout, once on estimated parasitics and once on the typical
# extraction of sign-off's power check (make lp-breakdown), which splits
# the offset into its activity and parasitics parts.
lp-estimate-eco3:
	$(call power_estimate,$(ESTIMATE_DIR)/ibfb_eco3,build/eco3/flow/eco3.def,eco3,build/eco3/flow/eco3.v,build/eco3)

lp-estimate-eco3-extracted: build/lp/breakdown/eco3/report.json
	$(call power_estimate,$(ESTIMATE_DIR)/ibfb_eco3_extracted,build/eco3/flow/eco3.def,eco3,build/eco3/flow/eco3.v,build/eco3,$(ESTIMATE_ECO3_SPEF))

# RELEASE 4.0
# A placement stage of the level, with its own bench.
lp-estimate-lp-%:
	$(call power_estimate,$(ESTIMATE_DIR)/ibfb_lp_$*,build/lp/flow/$*.def,$*,,build/lp)

# The routed level on the typical extraction of its own sign-off power run,
# to split its offset as for release 1.3.
lp-estimate-lp-eco-extracted: build/lp/breakdown/lp/report.json
	$(call power_estimate,$(ESTIMATE_DIR)/ibfb_lp_eco_extracted,build/lp/flow/eco.def,eco,build/lp/flow/eco.v,build/lp,build/lp/breakdown/lp/parasitics/typ_1p20V_25C.spef)

# A placement stage of the baseline without the new gates (make lp-base):
# release 1.3's function on the level's outline and settings.
lp-estimate-base-%:
	$(call power_estimate,$(ESTIMATE_DIR)/ibfb_lp_base_$*,build/lp-base/flow/$*.def,$*,,build/lp-base)

# TABLE
# Every estimate made so far, one row each, in mW and seconds.
lp-estimate-table:
	@ls $(ESTIMATE_DIR)/*/estimate.tsv > /dev/null 2>&1 || (echo "lp-estimate-table: no estimate yet"; exit 1)
	@(printf "run\tlayout\tstage\tparasitics"; \
	for figure in $(ESTIMATE_FIGURES); do printf "\t%s_mw" $$figure; done; \
	printf "\tannotated_pct\tsimulation_s\tpower_s\n"; \
	cat $(ESTIMATE_DIR)/*/estimate.tsv) > $(ESTIMATE_TABLE)
	@column -t -s "$$(printf '\t')" $(ESTIMATE_TABLE)

lp-estimates:
	$(MAKE) lp-estimate-ibfb-global_place lp-estimate-ibfb-clock_tree lp-estimate-ibfb-global_route \
		lp-estimate-ibfb-final lp-estimate-eco3 lp-estimate-eco3-extracted lp-estimate-base-global_route \
		lp-estimate-lp-global_place lp-estimate-lp-clock_tree lp-estimate-lp-global_route lp-estimate-lp-final \
		lp-estimate-lp-eco lp-estimate-lp-eco-extracted
	$(MAKE) lp-estimate-table

# SEEN FAILING
# Release 1.3's layout on the activity of release 1.0's global placement,
# whose nets are named apart, must fail on its annotated share, and an
# activity with a line cut short must fail to be read.
ESTIMATE_FAILING_DIR := $(ESTIMATE_DIR)/failing

lp-estimate-seen-failing:
	@test -s $(ESTIMATE_DIR)/ibfb_global_place/simulation/activity.saif \
		|| (echo "lp-estimate-seen-failing: make lp-estimate-ibfb-global_place first"; exit 1)
	@rm -rf $(ESTIMATE_FAILING_DIR) && mkdir -p $(ESTIMATE_FAILING_DIR)
	@awk 'NR == 40 {print substr($$0, 1, 20); next} {print}' $(ESTIMATE_DIR)/ibfb_global_place/simulation/activity.saif \
		> $(ESTIMATE_FAILING_DIR)/cut.saif
	@status=0; \
	for case in "other_netlist:$(ESTIMATE_DIR)/ibfb_global_place/simulation/activity.saif:pins are annotated, below 95" \
		"cut_line:$(ESTIMATE_FAILING_DIR)/cut.saif:not understood"; do \
		name=$${case%%:*}; rest=$${case#*:}; activity=$${rest%%:*}; text=$${rest#*:}; \
		if POWER_LAYOUT=build/eco3/flow/eco3.def POWER_STAGE=eco3 POWER_ACTIVITY=$$activity POWER_SCOPE=ibfb_tb/dut \
			POWER_DIR=$(ESTIMATE_FAILING_DIR)/$$name openroad -no_splash -threads 4 -exit scripts/power_estimate.tcl \
			> $(ESTIMATE_FAILING_DIR)/$$name.log 2>&1 && ! grep -q "power_estimate: FAIL" $(ESTIMATE_FAILING_DIR)/$$name.log; then \
			echo "lp-estimate-seen-failing: $$name passed"; status=1; \
		elif grep -q "power_estimate: FAIL.*$$text" $(ESTIMATE_FAILING_DIR)/$$name.log; then \
			echo "lp-estimate-seen-failing: $$name: $$(grep -m 1 'power_estimate: FAIL' $(ESTIMATE_FAILING_DIR)/$$name.log)"; \
		else \
			echo "lp-estimate-seen-failing: $$name did not fail as expected"; tail -3 $(ESTIMATE_FAILING_DIR)/$$name.log; status=1; \
		fi; \
	done; \
	exit $$status
