# POWER BREAKDOWN
# Sign-off's workload power of release 1.3 and release 3.0, instance by
# instance, summed by unit, register group, clock network and cell kind.
BREAKDOWN_DIR := build/lp/breakdown
BREAKDOWN_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib

.PHONY: lp-breakdown

# The power runs have no prerequisites on purpose: a newer database of a
# released level must not start its rebuild from here. Remove a run's folder
# to make it again.
$(BREAKDOWN_DIR)/eco3/report.json: CONFIG := $(ECO3_CONFIG)
$(BREAKDOWN_DIR)/f160/report.json: CONFIG := $(F160_CONFIG)

$(BREAKDOWN_DIR)/%/report.json:
	mkdir -p $(BREAKDOWN_DIR)
	signoff run $(CONFIG) --only power --out $(BREAKDOWN_DIR)/$* > $(BREAKDOWN_DIR)/$*.log 2>&1 \
		|| (tail -20 $(BREAKDOWN_DIR)/$*.log; exit 1)

# Run folder, routed netlist, design file, label
define power_breakdown
	python3 scripts/power_breakdown.py --run $(BREAKDOWN_DIR)/$(1) --netlist $(2) --design $(3) \
		--liberty $(BREAKDOWN_LIBERTY) --label "$(4)" --out $(BREAKDOWN_DIR)/$(1)_breakdown \
		> $(BREAKDOWN_DIR)/$(1)_breakdown.log 2>&1; status=$$?; cat $(BREAKDOWN_DIR)/$(1)_breakdown.log; exit $$status
endef

lp-breakdown: $(BREAKDOWN_DIR)/eco3/report.json $(BREAKDOWN_DIR)/f160/report.json
	@$(call power_breakdown,eco3,$(ECO3_FLOW)/eco3.v,eco/ibfb_eco3.json,release 1.3)
	@$(call power_breakdown,f160,$(F160_FLOW)/eco.v,f160/ibfb_f160.json,release 3.0)
	@$(MAKE) --no-print-directory lp-breakdown-level

# RELEASE 4.0
# The routed level, set beside release 1.3 row by row, and the trees of its
# new gates beside the leaves that clocked the same registers there.
$(BREAKDOWN_DIR)/lp/report.json: CONFIG := $(LP_CONFIG)
$(BREAKDOWN_DIR)/lp/report.json: $(LP_FLOW)/eco.odb

.PHONY: lp-breakdown-level lp-gate-tree-power

lp-breakdown-level: $(BREAKDOWN_DIR)/eco3/report.json $(BREAKDOWN_DIR)/lp/report.json
	@$(call power_breakdown,lp,$(LP_FLOW)/eco.v,lp/ibfb_lp.json,release 4.0)
	@python3 scripts/power_breakdown.py --compare $(BREAKDOWN_DIR)/eco3_breakdown.tsv $(BREAKDOWN_DIR)/lp_breakdown.tsv \
		--label "release 1.3 to 4.0" --out $(BREAKDOWN_DIR)/eco3_to_lp > $(BREAKDOWN_DIR)/eco3_to_lp.log 2>&1; \
		status=$$?; cat $(BREAKDOWN_DIR)/eco3_to_lp.log; exit $$status

# Gated run and netlist, reference run and netlist, output name
define gate_tree_power
	python3 scripts/gate_tree_power.py --run $(1) --netlist $(2) --reference-run $(3) --reference-netlist $(4) \
		--liberty $(BREAKDOWN_LIBERTY) --out $(BREAKDOWN_DIR)/$(5).tsv > $(BREAKDOWN_DIR)/$(5).log 2>&1
endef

# The table must also fail on a bad input: the level's power run read with
# release 1.3's netlist.
lp-gate-tree-power: $(BREAKDOWN_DIR)/eco3/report.json $(BREAKDOWN_DIR)/lp/report.json
	@$(call gate_tree_power,$(BREAKDOWN_DIR)/lp,$(LP_FLOW)/eco.v,$(BREAKDOWN_DIR)/eco3,$(ECO3_FLOW)/eco3.v,gate_trees); \
		status=$$?; cat $(BREAKDOWN_DIR)/gate_trees.log; [ $$status -eq 0 ]
	@if $(call gate_tree_power,$(BREAKDOWN_DIR)/lp,$(ECO3_FLOW)/eco3.v,$(BREAKDOWN_DIR)/eco3,$(ECO3_FLOW)/eco3.v,gate_trees_failing); \
	then echo "lp-gate-tree-power: the table did not fail on release 1.3's netlist"; exit 1; \
	elif grep -q "FAIL .*instances have no power" $(BREAKDOWN_DIR)/gate_trees_failing.log; then \
		echo "lp-gate-tree-power: seen failing: $$(cat $(BREAKDOWN_DIR)/gate_trees_failing.log)"; \
	else echo "lp-gate-tree-power: failed on release 1.3's netlist without the expected message"; \
		cat $(BREAKDOWN_DIR)/gate_trees_failing.log; exit 1; fi

# SEEN FAILING
# Copies of the release 1.3 run with one input spoiled each: cut inside a
# line, cut at a line end, a sign-off total 0.15% above the instances' sum,
# a foreign command in the activity, and no activity. The script must stop
# on every copy with the given message.
BREAKDOWN_BAD := $(BREAKDOWN_DIR)/seen_failing
BREAKDOWN_RUN := $(BREAKDOWN_DIR)/eco3

.PHONY: lp-breakdown-seen-failing

# Case, failure text
define breakdown_expect_failure
	if python3 scripts/power_breakdown.py --run $(BREAKDOWN_BAD)/$(1) --netlist $(ECO3_FLOW)/eco3.v \
		--design eco/ibfb_eco3.json --liberty $(BREAKDOWN_LIBERTY) --label $(1) --out $(BREAKDOWN_BAD)/$(1) \
		> $(BREAKDOWN_BAD)/$(1).log 2>&1; then \
		echo "lp-breakdown-seen-failing: $(1) passed"; status=1; \
	elif grep -q -F "$(2)" $(BREAKDOWN_BAD)/$(1).log; then \
		echo "lp-breakdown-seen-failing: $(1): $$(cat $(BREAKDOWN_BAD)/$(1).log)"; \
	else \
		echo "lp-breakdown-seen-failing: $(1) failed without the expected message"; cat $(BREAKDOWN_BAD)/$(1).log; status=1; \
	fi;
endef

lp-breakdown-seen-failing: $(BREAKDOWN_RUN)/report.json
	rm -rf $(BREAKDOWN_BAD)
	for case in truncated short total activity missing; do \
		mkdir -p $(BREAKDOWN_BAD)/$$case/power $(BREAKDOWN_BAD)/$$case/activity; \
		cp $(BREAKDOWN_RUN)/report.json $(BREAKDOWN_BAD)/$$case/; \
		cp $(BREAKDOWN_RUN)/power/instances.tsv $(BREAKDOWN_BAD)/$$case/power/; \
		cp $(BREAKDOWN_RUN)/activity/activity.tcl $(BREAKDOWN_BAD)/$$case/activity/; \
	done
	head -c 5000000 $(BREAKDOWN_RUN)/power/instances.tsv > $(BREAKDOWN_BAD)/truncated/power/instances.tsv
	head -n 100000 $(BREAKDOWN_RUN)/power/instances.tsv > $(BREAKDOWN_BAD)/short/power/instances.tsv
	sed -i '0,/"power_mw": [0-9]/s/"power_mw": [0-9.]*/"power_mw": 30.47/' $(BREAKDOWN_BAD)/total/report.json
	echo 'set_power_activity -global 0.1' >> $(BREAKDOWN_BAD)/activity/activity/activity.tcl
	rm $(BREAKDOWN_BAD)/missing/activity/activity.tcl
	@status=0; \
	$(call breakdown_expect_failure,truncated,instances.tsv:) \
	$(call breakdown_expect_failure,short,netlist instances have no power) \
	$(call breakdown_expect_failure,total,sign-off has 30.4700 mW) \
	$(call breakdown_expect_failure,activity,cannot parse: set_power_activity) \
	$(call breakdown_expect_failure,missing,cannot read activity file) \
	exit $$status

# ESTIMATE BREAKDOWNS
# The same sums on power estimates at placement, from the estimate's own
# instance power and SAIF and the netlist that it simulated. Release 1.3's
# sign-off run is broken down again here, with the level's group list, to
# set it against the estimate on its extracted parasitics.
ESTIMATE_BREAKDOWN := $(ESTIMATE_DIR)/breakdown

.PHONY: lp-estimate-breakdown lp-estimate-breakdown-seen-failing

# Estimate folder, netlist, design file, label
define estimate_breakdown
	python3 scripts/power_breakdown.py --estimate $(ESTIMATE_DIR)/$(1) --netlist $(2) --design $(3) \
		--liberty $(BREAKDOWN_LIBERTY) --label "$(4)" --out $(ESTIMATE_BREAKDOWN)/$(1) \
		> $(ESTIMATE_BREAKDOWN)/$(1).log 2>&1; status=$$?; cat $(ESTIMATE_BREAKDOWN)/$(1).log; [ $$status -eq 0 ] || exit 1;
endef

# Before, after, label, output name
define breakdown_compare
	python3 scripts/power_breakdown.py --compare $(ESTIMATE_BREAKDOWN)/$(1).tsv $(ESTIMATE_BREAKDOWN)/$(2).tsv \
		--label "$(3)" --out $(ESTIMATE_BREAKDOWN)/$(4) > $(ESTIMATE_BREAKDOWN)/$(4).log 2>&1; status=$$?; \
	cat $(ESTIMATE_BREAKDOWN)/$(4).log; [ $$status -eq 0 ] || exit 1;
endef

lp-estimate-breakdown: $(BREAKDOWN_RUN)/report.json
	@for run in ibfb_global_route ibfb_eco3 ibfb_eco3_extracted ibfb_lp_base_global_route ibfb_lp_global_route; do \
		test -s $(ESTIMATE_DIR)/$$run/instances.tsv \
			|| { echo "lp-estimate-breakdown: no instance power in $(ESTIMATE_DIR)/$$run, make lp-estimates"; exit 1; }; \
	done
	@rm -rf $(ESTIMATE_BREAKDOWN) && mkdir -p $(ESTIMATE_BREAKDOWN)
	@python3 scripts/power_breakdown.py --run $(BREAKDOWN_RUN) --netlist $(ECO3_FLOW)/eco3.v --design eco/ibfb_eco3.json \
		--liberty $(BREAKDOWN_LIBERTY) --label "release 1.3 sign-off" --out $(ESTIMATE_BREAKDOWN)/eco3_signoff \
		> $(ESTIMATE_BREAKDOWN)/eco3_signoff.log 2>&1; status=$$?; cat $(ESTIMATE_BREAKDOWN)/eco3_signoff.log; [ $$status -eq 0 ]
	@$(call estimate_breakdown,ibfb_eco3_extracted,$(ECO3_FLOW)/eco3.v,eco/ibfb_eco3.json,release 1.3 extracted)
	@$(call estimate_breakdown,ibfb_eco3,$(ECO3_FLOW)/eco3.v,eco/ibfb_eco3.json,release 1.3 estimated)
	@$(call estimate_breakdown,ibfb_global_route,$(ESTIMATE_DIR)/ibfb_global_route/netlist.v,design.json,release 1.0)
	@$(call estimate_breakdown,ibfb_lp_base_global_route,$(ESTIMATE_DIR)/ibfb_lp_base_global_route/netlist.v,lp/ibfb_lp.json,baseline)
	@$(call estimate_breakdown,ibfb_lp_global_route,$(ESTIMATE_DIR)/ibfb_lp_global_route/netlist.v,lp/ibfb_lp.json,level)
	@$(call breakdown_compare,eco3_signoff,ibfb_eco3_extracted,activity offset,activity_offset)
	@$(call breakdown_compare,ibfb_eco3_extracted,ibfb_eco3,parasitics offset,parasitics_offset)
	@$(call breakdown_compare,ibfb_lp_base_global_route,ibfb_lp_global_route,fixes,fixes)
	@$(call breakdown_compare,ibfb_global_route,ibfb_lp_base_global_route,release 1.0 to baseline,release_to_baseline)
	@$(call breakdown_compare,ibfb_global_route,ibfb_lp_global_route,release 1.0 to level,release_to_level)

# SEEN FAILING
# Copies of the level's estimate with one input spoiled each: its instance
# table cut inside a line, its SAIF cut inside a line, its total 0.15%
# above the instances' sum, and no SAIF.
ESTIMATE_BREAKDOWN_BAD := $(ESTIMATE_DIR)/breakdown_failing
ESTIMATE_BREAKDOWN_RUN := $(ESTIMATE_DIR)/ibfb_lp_global_route

# Case, failure text
define estimate_breakdown_expect_failure
	if python3 scripts/power_breakdown.py --estimate $(ESTIMATE_BREAKDOWN_BAD)/$(1) \
		--netlist $(ESTIMATE_BREAKDOWN_RUN)/netlist.v --design lp/ibfb_lp.json --liberty $(BREAKDOWN_LIBERTY) \
		--label $(1) --out $(ESTIMATE_BREAKDOWN_BAD)/$(1) > $(ESTIMATE_BREAKDOWN_BAD)/$(1).log 2>&1; then \
		echo "lp-estimate-breakdown-seen-failing: $(1) passed"; status=1; \
	elif grep -q -F "$(2)" $(ESTIMATE_BREAKDOWN_BAD)/$(1).log; then \
		echo "lp-estimate-breakdown-seen-failing: $(1): $$(cat $(ESTIMATE_BREAKDOWN_BAD)/$(1).log)"; \
	else \
		echo "lp-estimate-breakdown-seen-failing: $(1) failed without the expected message"; \
		cat $(ESTIMATE_BREAKDOWN_BAD)/$(1).log; status=1; \
	fi;
endef

lp-estimate-breakdown-seen-failing:
	@test -s $(ESTIMATE_BREAKDOWN_RUN)/instances.tsv \
		|| (echo "lp-estimate-breakdown-seen-failing: make lp-estimate-lp-global_route first"; exit 1)
	@rm -rf $(ESTIMATE_BREAKDOWN_BAD)
	@for case in truncated activity total missing; do \
		mkdir -p $(ESTIMATE_BREAKDOWN_BAD)/$$case/simulation; \
		cp $(ESTIMATE_BREAKDOWN_RUN)/power.json $(ESTIMATE_BREAKDOWN_RUN)/instances.tsv $(ESTIMATE_BREAKDOWN_BAD)/$$case/; \
		cp $(ESTIMATE_BREAKDOWN_RUN)/simulation/activity.saif $(ESTIMATE_BREAKDOWN_BAD)/$$case/simulation/; \
	done
	@awk 'NR == 20000 {printf "%s", substr($$0, 1, 20); exit} {print}' $(ESTIMATE_BREAKDOWN_RUN)/instances.tsv \
		> $(ESTIMATE_BREAKDOWN_BAD)/truncated/instances.tsv
	@awk 'NR == 40 {print substr($$0, 1, 30); next} {print}' $(ESTIMATE_BREAKDOWN_RUN)/simulation/activity.saif \
		> $(ESTIMATE_BREAKDOWN_BAD)/activity/simulation/activity.saif
	@python3 -c 'import json, sys; path = sys.argv[1]; report = json.load(open(path)); \
		report["Total"]["total"] *= 1.0015; json.dump(report, open(path, "w"))' $(ESTIMATE_BREAKDOWN_BAD)/total/power.json
	@rm $(ESTIMATE_BREAKDOWN_BAD)/missing/simulation/activity.saif
	@status=0; \
	$(call estimate_breakdown_expect_failure,truncated,instances.tsv:) \
	$(call estimate_breakdown_expect_failure,activity,activity.saif:40: cannot parse) \
	$(call estimate_breakdown_expect_failure,total,the estimate has) \
	$(call estimate_breakdown_expect_failure,missing,cannot read activity file) \
	exit $$status
