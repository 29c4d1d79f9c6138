# RELEASE 3.1: THE 160 MHZ SPEED GRADE
# Release 1.3's function at five modes with the base-layer field, timed at
# 6.25 ns, synthesized and laid out from scratch on an outline of its own
# (release 3.0, REVISION 0), then rewired in metal (REVISION 1). Release
# 3.0's RTL, bench and model are release 1.0's copies with release 1.1's and
# 1.3's patches, release 2.0's bench patch and then the grade's own; the
# current copy adds the metal revision's patches. The grade's patches lie
# in f160/, outside the patterns that build the other levels' copies.
F160_DIR := build/f160
F160_SYNTH := $(F160_DIR)/synth
F160_CONFIG := signoff/ibfb_f160.toml
F160_PATCHES := $(ECO1_PATCHES) $(ECO3_PATCHES) m4/bench.patch f160/rtl.patch f160/bench.patch
F160_RELEASE_DIR := $(F160_DIR)/release
F160_RTL := $(addprefix $(F160_RELEASE_DIR)/,$(RTL_FILES))
F160_NETLIST := $(F160_SYNTH)/ibfb.v
F160_REFERENCE := $(F160_DIR)/reference/ibfb.v
F160_FUNC_SDC := constraints/ibfb_f160_func.sdc
F160_CONSTRAINTS := $(F160_FUNC_SDC) constraints/ibfb_f160_flow.sdc constraints/ibfb_shift.sdc constraints/ibfb_common.sdc

.PHONY: f160-sources f160-synth

$(F160_DIR) $(F160_SYNTH) $(F160_DIR)/signoff $(F160_DIR)/checks:
	mkdir -p $@

# PATCHED SOURCES
$(eval $(call patched_copy,$(F160_RELEASE_DIR),$(F160_PATCHES)))
$(eval $(call patched_copy,$(F160_DIR),$(F160_PATCHES) $(RESET_COPY_PATCHES) f160/revision.patch))

f160-sources: $(F160_DIR)/patched

# SYNTHESIS
# Release 3.0's, which the layout was built from. Rerun only when the
# patched RTL's content changes.
$(F160_SYNTH)/synth.inputs: $(F160_RELEASE_DIR)/patched FORCE | $(F160_SYNTH)
	@sha256sum tools/synth.tcl $(F160_CONSTRAINTS) $(F160_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(F160_NETLIST): $(F160_SYNTH)/synth.inputs
	$(SYNTHESIS) tools/synth.tcl $(F160_SYNTH) $(F160_FUNC_SDC) $(F160_RTL) > $(F160_SYNTH)/synth.log 2>&1 \
		|| (tail -20 $(F160_SYNTH)/synth.log; exit 1)
	@grep -E "^cells|^area|^worst" $(F160_SYNTH)/synth.log

f160-synth: $(F160_NETLIST)

# The current copy's, the reference of the checks.
$(eval $(call reference_synthesis,$(F160_DIR),$(F160_REFERENCE),$(F160_FUNC_SDC)))

# LAYOUT STAGES
# The released stage scripts, each run through flow/level_stage.tcl with a
# level's settings, on the grade's netlist and into the level's own folder.
# Arguments: the flow folder, the level's settings, the netlist with any
# further files that every stage there reads, and for a level that goes to
# its timing ECO, the folder of sign-off's run on its routed layout, whose
# parasitics and timing reports the ECO stage reads.
LEVEL_STAGES := floorplan scan_swap pdn place_sites global_place scan_stitch detail_place clock_tree global_route \
	detail_route final eco
LEVEL_BEFORE_scan_swap := floorplan
LEVEL_BEFORE_pdn := scan_swap
LEVEL_BEFORE_place_sites := pdn
LEVEL_BEFORE_global_place := place_sites
LEVEL_BEFORE_scan_stitch := global_place
LEVEL_BEFORE_detail_place := scan_stitch
LEVEL_BEFORE_clock_tree := detail_place
LEVEL_BEFORE_global_route := clock_tree
LEVEL_BEFORE_detail_route := global_route
LEVEL_BEFORE_final := detail_route
LEVEL_BEFORE_eco := final

define level_flow
$(1):
	mkdir -p $$@

$(1)/%.inputs: FORCE | $(1)
	@(sha256sum flow/$$*.tcl flow/level_stage.tcl $(FLOW_SETTINGS) $(2) $(3) \
		$$(addprefix $(1)/,$$(addsuffix .odb,$$(LEVEL_BEFORE_$$*))) \
		$$(if $$(filter eco,$$*),$(4)/parasitics/slow_1p08V_125C.spef $(4)/parasitics/fast_1p32V_m40C.spef); \
		echo "$(LAYOUT) $(LAYOUT_FLAGS)") > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/floorplan.inputs: $(F160_NETLIST)
$(1)/eco.inputs: $(4)/report.json
$(1)/final.def $(1)/eco.def: $(1)/%.def: $(1)/%.odb
$(foreach stage,$(LEVEL_STAGES),$(if $(LEVEL_BEFORE_$(stage)),$(1)/$(stage).inputs: $(1)/$(LEVEL_BEFORE_$(stage)).odb
))

$(1)/%.odb: $(1)/%.inputs
	STAGE=$$* LEVEL_SETTINGS=$(2) ECO_PARASITICS=$(4)/parasitics ECO_TIMING=$(4)/timing \
		$(LAYOUT) $(LAYOUT_FLAGS) -exit flow/level_stage.tcl > $(1)/$$*.log 2>&1 \
		|| (tail -20 $(1)/$$*.log; exit 1)
	@grep -E "^($$*|spares|bank_registers|bank_clock|eco):|^worst slack|^tns" $(1)/$$*.log || true
endef

# TRIAL
# The grade's netlist on release 1.0's floorplan, through the clock tree,
# to read where the shorter period fails.
F160_TRIAL := $(F160_DIR)/trial

$(eval $(call level_flow,$(F160_TRIAL),flow/f160_trial_settings.tcl,$(F160_NETLIST)))

.PHONY: f160-trial

f160-trial: $(F160_TRIAL)/clock_tree.odb

# Endpoint slack by unit and path class, at global placement and after the
# clock tree, on placement parasitics. Arguments: the flow folder and the
# level's settings.
define slack_by_unit
	@mkdir -p $(1)/slack
	@for stage in global_place clock_tree; do \
		STAGE=slack_by_unit STAGE_SCRIPT=scripts/slack_by_unit.tcl LEVEL_SETTINGS=$(2) \
			SLACK_STAGE=$$stage $(LAYOUT) $(LAYOUT_FLAGS) -exit flow/level_stage.tcl \
			> $(1)/slack/$$stage.log 2>&1 || { tail -5 $(1)/slack/$$stage.log; exit 1; }; \
		grep "^slack_by_unit" $(1)/slack/$$stage.log | head -60; \
	done
endef

.PHONY: f160-trial-slack f160-place-slack

f160-trial-slack: $(F160_TRIAL)/clock_tree.odb
	$(call slack_by_unit,$(F160_TRIAL),flow/f160_trial_settings.tcl)

# BANK ROWS
# The trial with the registers of each bank in the four rows under it.
F160_BANKS := $(F160_DIR)/banks

$(eval $(call level_flow,$(F160_BANKS),flow/f160_banks_settings.tcl,$(F160_NETLIST) $(F160_CONSTRAINTS) \
	flow/f160_trial_settings.tcl flow/bank_registers.tcl))

.PHONY: f160-banks

f160-banks: $(F160_BANKS)/clock_tree.odb

# GRADE LAYOUT
# The grade on its own outline, with bank-register rows, the spare grid and
# release 2.0's clock tree options.
F160_FLOW := $(F160_DIR)/flow
F160_SETTINGS := flow/f160_settings.tcl
F160_BANK_ROWS := $(shell sed -n 's/^set bank_register_rows \([0-9]*\).*/\1/p' $(F160_SETTINGS))
F160_CHECKS := $(F160_FLOW)/checks

F160_ECO_SIGNOFF := $(F160_DIR)/signoff-final

$(eval $(call level_flow,$(F160_FLOW),$(F160_SETTINGS),$(F160_NETLIST) $(F160_CONSTRAINTS) \
	flow/bank_registers.tcl flow/bank_clock.tcl flow/m4_spares.tcl flow/spares.tcl $(LAYOUT_M4_OPTIONS) \
	$(LAYOUT_BANK_CLOCK_OPTIONS),$(F160_ECO_SIGNOFF)))

.PHONY: f160-floorplan f160-place f160-detail-place f160-clock-tree f160-check-floorplan f160-check-sites \
	f160-checks-seen-failing f160-check-spares

f160-floorplan: $(F160_FLOW)/place_sites.odb

f160-place: $(F160_FLOW)/global_place.odb

f160-detail-place: $(F160_FLOW)/detail_place.odb

f160-clock-tree: $(F160_FLOW)/clock_tree.odb

f160-place-slack: $(F160_FLOW)/clock_tree.odb
	$(call slack_by_unit,$(F160_FLOW),$(F160_SETTINGS))

# TREE WITHOUT BANK BUFFERS
# The grade with release 2.0's clock tree, to the routed layout and
# sign-off's timing of it, for the read slack of each bank without its
# shared buffer.
F160_TREE := $(F160_DIR)/tree
F160_TREE_SIGNOFF := $(F160_DIR)/tree-signoff

$(eval $(call level_flow,$(F160_TREE),flow/f160_tree_settings.tcl,$(F160_NETLIST) $(F160_CONSTRAINTS) \
	$(F160_SETTINGS) flow/bank_registers.tcl flow/m4_spares.tcl flow/spares.tcl $(LAYOUT_M4_OPTIONS)))

.PHONY: f160-tree

f160-tree: $(F160_TREE_SIGNOFF)/report.json
	$(call slack_by_unit,$(F160_TREE),flow/f160_tree_settings.tcl)

$(F160_TREE_SIGNOFF)/report.json: $(F160_TREE)/final.odb
	python3 scripts/config_variant.py $(F160_CONFIG) $(F160_DIR)/tree.toml files.def=\"$(F160_TREE)/final.def\"
	signoff run $(F160_DIR)/tree.toml --only slack --out $(F160_TREE_SIGNOFF) \
		> $(F160_TREE_SIGNOFF).log 2>&1; test $$? -le 1 || (tail -20 $(F160_TREE_SIGNOFF).log; exit 1)
	@tail -4 $(F160_TREE_SIGNOFF).log

# PLACEMENT CHECKS
# Both checks read the database of the detailed placement, whose DEF the
# stage writes beside it, and again the routed layout once it exists.
F160_DEF := $(F160_FLOW)/metal.def

$(F160_CHECKS): | $(F160_FLOW)
	mkdir -p $@

f160-check-floorplan: $(F160_FLOW)/detail_place.odb
	python3 scripts/check_floorplan.py --flow $(F160_FLOW) --level-settings $(F160_SETTINGS)
	@if [ -f $(F160_DEF) ]; then \
		python3 scripts/check_floorplan.py --flow $(F160_FLOW) --def $(F160_DEF) --level-settings $(F160_SETTINGS); \
	else echo "f160-check-floorplan: $(F160_DEF) is not written yet, so only the placement was checked"; fi

f160-check-sites: $(F160_FLOW)/detail_place.odb | $(F160_CHECKS)
	@status=0; \
	for def in $(F160_FLOW)/detail_place.def $(wildcard $(F160_DEF)); do \
		log=$(F160_CHECKS)/check_sites_$$(basename $$def .def).log; \
		echo "BANK_ROWS=$(F160_BANK_ROWS) SITES=$(F160_FLOW)/place_sites.tsv DEF=$$def openroad -exit scripts/check_sites.tcl"; \
		BANK_ROWS=$(F160_BANK_ROWS) SITES=$(F160_FLOW)/place_sites.tsv DEF=$$def \
			timeout 600 openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/check_sites.tcl > $$log 2>&1 \
			&& grep -q "^check_sites: PASS" $$log || status=1; \
		grep "^check_sites:" $$log || tail -5 $$log; \
	done; \
	exit $$status

# Spares of every kind within 150 um of every start cell, on the routed
# layout once it exists; the spares were placed in the flow, so the layout
# is its own start.
f160-check-spares: $(F160_FLOW)/detail_place.odb
	@def=$(F160_FLOW)/detail_place.def; if [ -f $(F160_DEF) ]; then def=$(F160_DEF); fi; \
	echo "python3 scripts/check_spares.py --used --start $$def --def $$def"; \
	python3 scripts/check_spares.py --used --start $$def --def $$def --lef $(ECO_LEFS)

# SEEN FAILING
# Each bank-register check must fail on a bad copy of the placed layout. A
# read-data register of bank 1 is moved 10 um east in the DEF, the bank
# registers are left out of the site list, and the register is moved four
# rows (3,780 dbu each) south in both the DEF and the site list, so that
# it keeps its site but leaves its bank's rows. The floorplan check must
# also fail on a grid strap on Metal3, which a copy gets in the supply net,
# since the grid's own Metal3 shapes are fill at its vias that it passes.
# Checks folder, flow folder, level settings, bank-register rows, target
define checks_seen_failing
	@rm -rf $(1)/seen_failing && mkdir -p $(1)/seen_failing
	@export NAME='$(BAD_BANK_REGISTER)'; \
	awk '$$1 == "-" && $$2 == ENVIRON["NAME"] { $$7 += 10000; found = 1 } { print } END { exit !found }' \
		$(2)/detail_place.def > $(1)/seen_failing/moved.def && \
	grep -v 'u_bank\.' $(2)/place_sites.tsv > $(1)/seen_failing/unlisted.tsv && \
	cp $(2)/place_sites.def $(1)/seen_failing/place_sites.def && \
	awk '$$1 == "-" && $$2 == ENVIRON["NAME"] { $$8 -= 4 * $(BANK_ROW_STEP); found = 1 } { print } END { exit !found }' \
		$(2)/detail_place.def > $(1)/seen_failing/out_of_rows.def && \
	awk -F '\t' -v OFS='\t' '$$1 == ENVIRON["NAME"] { $$3 = sprintf("%.3f", $$3 - 4 * $(BANK_ROW_STEP) / 1000.0); found = 1 } \
		{ print } END { exit !found }' $(2)/place_sites.tsv > $(1)/seen_failing/place_sites.tsv \
		|| { echo "$(5): $$NAME not found in $(2)"; exit 1; }
	@awk '/^SPECIALNETS/ { inside = 1 } inside && !done && / NEW TopMetal1 / { print; \
		print "      NEW Metal3 2000 + SHAPE STRIPE ( 100000 300000 ) ( 200000 300000 )"; done = 1; next } \
		{ print } END { exit !done }' $(2)/detail_place.def > $(1)/seen_failing/grid_metal3.def \
		|| { echo "$(5): no grid strap in $(2)/detail_place.def"; exit 1; }
	@status=0; \
	for name in moved unlisted; do \
		sites=$(2)/place_sites.tsv; def=$(2)/detail_place.def; \
		if [ $$name = moved ]; then def=$(1)/seen_failing/moved.def; else sites=$(1)/seen_failing/unlisted.tsv; fi; \
		BANK_ROWS=$(4) SITES=$$sites DEF=$$def timeout 600 openroad -no_splash -threads $(CHECK_THREADS) \
			-exit scripts/check_sites.tcl > $(1)/seen_failing/check_sites_$$name.log 2>&1; \
		if grep -q "^check_sites: FAIL" $(1)/seen_failing/check_sites_$$name.log; then \
			echo "$(5): check_sites failed on the $$name copy, as it must"; \
		else echo "$(5): check_sites did not fail on the $$name copy"; status=1; fi; \
		grep "^check_sites:" $(1)/seen_failing/check_sites_$$name.log | tail -1; \
	done; \
	for copy in out_of_rows:bank_rows grid_metal3:grid_layers; do \
		name=$${copy%%:*}; item=$$(echo $${copy#*:} | tr _ ' '); \
		python3 scripts/check_floorplan.py --flow $(1)/seen_failing --def $(1)/seen_failing/$$name.def \
			--level-settings $(3) > $(1)/seen_failing/check_floorplan_$$name.log 2>&1; \
		grep "^FAIL" $(1)/seen_failing/check_floorplan_$$name.log; \
		if grep -q "^FAIL $$item" $(1)/seen_failing/check_floorplan_$$name.log; then \
			echo "$(5): check_floorplan failed on the $$name copy, as it must"; \
		else echo "$(5): check_floorplan did not fail on the $$name copy"; status=1; fi; \
	done; \
	exit $$status
endef

BAD_BANK_REGISTER := gen_bank\[1\].u_bank.read_data\[5\]$$_DFF_PP0_
BANK_ROW_STEP := 3780

f160-checks-seen-failing: $(F160_FLOW)/detail_place.odb | $(F160_CHECKS)
	$(call checks_seen_failing,$(F160_CHECKS),$(F160_FLOW),$(F160_SETTINGS),$(F160_BANK_ROWS),f160-checks-seen-failing)

# CONTINUOUS INTEGRATION
# The grade's lock, design and bench, and the early check on its
# synthesized netlist.
.PHONY: ci-f160 ci-f160-early

ci-f160: $(F160_DIR)/patched | $(F160_DIR)/signoff
	signoff run $(F160_CONFIG) --only lock,design,bench --out $(F160_DIR)/signoff/ci \
		> $(F160_DIR)/signoff/ci.log 2>&1; status=$$?; tail -4 $(F160_DIR)/signoff/ci.log; exit $$status

ci-f160-early: $(F160_REFERENCE) | $(F160_DIR)/signoff
	signoff run $(F160_CONFIG) --early $(F160_REFERENCE) --out $(F160_DIR)/signoff/ci-early \
		> $(F160_DIR)/signoff/ci-early.log 2>&1; status=$$?; tail -4 $(F160_DIR)/signoff/ci-early.log; exit $$status

# RTL FREEZE
# The synthesized netlist against the grade's patched RTL, with the scan
# controls held at 0.
.PHONY: f160-equivalence-synth

f160-equivalence-synth: $(F160_NETLIST) | $(F160_DIR)/checks
	RTL_ROOT=$(F160_RELEASE_DIR) $(EQUIVALENCE) $(F160_DIR)/checks/equivalence-synth $(F160_NETLIST) $(F160_SYNTH)/stages


# ECO TIMING
# As for release 1.0: sign-off's own timing and parasitics of the routed
# layout, which the timing ECO repairs.
$(F160_ECO_SIGNOFF)/report.json: $(F160_FLOW)/final.odb | $(F160_DIR)
	signoff run $(F160_CONFIG) --only slack,electrical -D layout=final --out $(F160_ECO_SIGNOFF) \
		> $(F160_ECO_SIGNOFF).log 2>&1; test $$? -le 1 || (tail -20 $(F160_ECO_SIGNOFF).log; exit 1)
	@tail -4 $(F160_ECO_SIGNOFF).log

# METAL REVISION
$(eval $(call metal_stage,$(F160_FLOW),$(F160_SETTINGS),set 8))

# GDS
$(F160_FLOW)/ibfb.gds: $(F160_FLOW)/metal.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd routed=$(F160_DEF) -rd out=$@ -rd lefs="$(ECO_LEFS)" \
		-rd layers=$(PLATFORM)/sg13g2.map \
		-rd gds="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds" \
		> $(F160_FLOW)/gds.log 2>&1 || (tail -20 $(F160_FLOW)/gds.log; exit 1)

.PHONY: f160-route f160-eco f160-metal f160-gds f160-handoff signoff-f160 f160-checks f160-drc-extra

f160-route: $(F160_FLOW)/final.odb

f160-eco: $(F160_FLOW)/eco.odb

f160-metal: $(F160_FLOW)/metal.odb

f160-gds: $(F160_FLOW)/ibfb.gds

# HAND-OFF VIEWS
# The release's rules, on the grade's layout, with its settings and its
# functional constraints at 6.25 ns, into a folder of its own. The shift
# mode's constraints join them as a second SDC.
F160_HANDOFF := $(F160_DIR)/handoff
F160_VIEWS := HANDOFF_DIR=$(F160_HANDOFF) ROUTED_DEF=$(F160_DEF) VIEWS_FUNC_SDC=$(F160_FUNC_SDC)

f160-handoff: $(F160_FLOW)/ibfb.gds
	LEVEL_SETTINGS=$(F160_SETTINGS) $(MAKE) --no-print-directory handoff-views $(F160_VIEWS) FLOW_GDS=$< \
		VIEWS_STAGE=metal $(F160_HANDOFF)/ibfb_shift.sdc

.PHONY: f160-check-handoff-sdc

f160-check-handoff-sdc:
	LEVEL_SETTINGS=$(F160_SETTINGS) $(MAKE) --no-print-directory check-handoff-sdc $(F160_VIEWS) \
		HANDOFF_SDCS="$(F160_HANDOFF)/ibfb.sdc $(F160_HANDOFF)/ibfb_shift.sdc"

# SIGN-OFF
F160_OWN_CHECKS := $(addprefix f160-,check-floorplan clock-figures power-corners compare-views check-handoff-sdc equivalence \
	xcheck scan-sim check-sites bench-netlists check-spares bench-seen-failing reset-window checks-seen-failing)

signoff-f160: $(F160_FLOW)/ibfb.gds $(F160_REFERENCE) | $(F160_DIR)/signoff
	$(MAKE) --no-print-directory $(F160_HANDOFF)/ibfb_pins.txt $(F160_VIEWS)
	signoff run $(F160_CONFIG) $(SIGNOFF_FLAGS) --out $(F160_DIR)/signoff/full \
		> $(F160_DIR)/signoff/full.log 2>&1; echo $$? > $(F160_DIR)/signoff/full.status
	@tail -3 $(F160_DIR)/signoff/full.log
	@status=0; for check in $(F160_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	test $$status -eq 0 && test "$$(cat $(F160_DIR)/signoff/full.status)" -eq 0

f160-checks:
	@failed=""; for check in $(F160_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "f160-checks: FAIL$$failed"; exit 1; fi; \
	echo "f160-checks: PASS $(F160_OWN_CHECKS)"

# OWN CHECKS
# The release's scripts, given the grade's settings, netlists, layout and
# views.
.PHONY: $(F160_OWN_CHECKS)

f160-clock-figures: f160-handoff
	LEVEL_SETTINGS=$(F160_SETTINGS) $(MAKE) --no-print-directory clock-figures $(F160_VIEWS) \
		CLOCK_FIGURES_DIR=$(F160_CHECKS)

f160-compare-views: f160-handoff
	LEVEL_SETTINGS=$(F160_SETTINGS) VIEWS_DIR=$(F160_HANDOFF) ROUTED_DEF=$(F160_DEF) \
		CHECK_DIR=$(F160_CHECKS)/views python3 scripts/compare_views.py

# The two corners run side by side.
f160-power-corners: $(F160_FLOW)/ibfb.gds | $(F160_DIR)/signoff
	@for corner in $(POWER_CORNERS); do \
		python3 scripts/config_variant.py $(F160_CONFIG) $(F160_DIR)/signoff/power_$$corner.toml \
			power.corner=\"$$corner\" || exit 1; \
		(signoff run $(F160_DIR)/signoff/power_$$corner.toml --only power,ir --out $(F160_DIR)/signoff/power-$$corner \
			> $(F160_DIR)/signoff/power-$$corner.log 2>&1; echo $$? > $(F160_DIR)/signoff/power-$$corner.status) & \
	done; wait; status=0; for corner in $(POWER_CORNERS); do \
		echo "f160-power-corners: $$corner"; tail -2 $(F160_DIR)/signoff/power-$$corner.log; \
		test "$$(cat $(F160_DIR)/signoff/power-$$corner.status)" -eq 0 || status=1; \
	done; exit $$status

f160-equivalence: $(F160_REFERENCE) $(F160_FLOW)/metal.odb | $(F160_DIR)/checks
	RTL_ROOT=$(F160_DIR) $(EQUIVALENCE) $(F160_DIR)/checks/equivalence $(F160_FLOW)/metal.v $(dir $(F160_REFERENCE))stages

f160-xcheck: $(F160_REFERENCE) $(F160_FLOW)/metal.odb
	tools/simulate.sh $(F160_DIR)/checks/xcheck/rtl $(F160_DIR) ibfb_xcheck_tb "XCHECK PASS" $(F160_DIR)/tb/ibfb_xcheck_tb.sv
	tools/simulate.sh $(F160_DIR)/checks/xcheck/synth $(F160_REFERENCE) ibfb_xcheck_tb "XCHECK PASS" \
		$(F160_DIR)/tb/ibfb_xcheck_tb.sv
	tools/simulate.sh $(F160_DIR)/checks/xcheck/final $(F160_FLOW)/metal.v ibfb_xcheck_tb "XCHECK PASS" \
		$(F160_DIR)/tb/ibfb_xcheck_tb.sv

f160-scan-sim: $(F160_FLOW)/metal.odb
	tools/scan_sim.sh $(F160_DIR)/checks/scan $(F160_FLOW)/metal.v $(F160_FLOW)/scan_stitch.log

# The bench's runs, the extra runs among them, on the RTL, its synthesis
# and the routed netlist.
f160-bench-netlists: $(F160_REFERENCE) $(F160_FLOW)/metal.odb
	@status=0; for design in $(F160_DIR) $(F160_REFERENCE) $(F160_FLOW)/metal.v; do \
		$(MAKE) --no-print-directory f160-bench-runs DESIGN=$$design || status=1; \
	done; exit $$status

# EXTRA DRC RULES
# Started as soon as the GDS exists, in a folder of its own.
f160-drc-extra: $(F160_FLOW)/ibfb.gds | $(F160_DIR)/signoff
	python3 scripts/config_variant.py $(F160_CONFIG) $(F160_DIR)/signoff/extra_rules.toml decks.extra_rules=true patience=6
	signoff run $(F160_DIR)/signoff/extra_rules.toml --only drc --out $(F160_DIR)/signoff/drc-extra \
		> $(F160_DIR)/signoff/drc-extra.log 2>&1; status=$$?; tail -4 $(F160_DIR)/signoff/drc-extra.log; exit $$status

# PICTURE
# The routed grade by unit, with the spare clusters in black.
doc/layout_f160.png: $(F160_FLOW)/metal.odb flow/picture.py | $(PICTURE_DIR)
	klayout -zz -r flow/picture.py -rd routed=$(F160_DEF) -rd out=$@ -rd width=2400 \
		-rd added='^spare_' -rd added_label='spare clusters' -rd lefs="$(ECO_LEFS)" \
		> $(PICTURE_DIR)/layout_f160.log 2>&1 || (tail -20 $(PICTURE_DIR)/layout_f160.log; exit 1)
	@grep "^picture:" $(PICTURE_DIR)/layout_f160.log
