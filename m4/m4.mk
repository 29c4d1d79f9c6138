# RELEASE 2.1: THE FOUR-MODE DERIVATIVE
# Release 1.3's function at MODES = 4, synthesized and laid out from scratch
# on an outline of its own (release 2.0, REVISION 0), then rewired in metal
# (REVISION 1). Release 2.0's RTL, bench and model are release 1.0's copies
# with release 1.1's and 1.3's patches and then the derivative's own; the
# current copy adds the metal revision's patches. The derivative's patches
# lie in m4/, outside the patterns that build the ECO levels' copies.
M4_DIR := build/m4
M4_FLOW := $(M4_DIR)/flow
M4_SYNTH := $(M4_DIR)/synth
M4_CONFIG := signoff/ibfb_m4.toml
M4_PATCHES := m4/rtl.patch m4/bench.patch
M4_RELEASE_DIR := $(M4_DIR)/release
M4_RTL := $(addprefix $(M4_RELEASE_DIR)/,$(RTL_FILES))
M4_NETLIST := $(M4_SYNTH)/ibfb.v
M4_REFERENCE := $(M4_DIR)/reference/ibfb.v

.PHONY: m4-sources m4-synth

$(M4_DIR) $(M4_FLOW) $(M4_SYNTH) $(M4_DIR)/checks $(M4_DIR)/signoff:
	mkdir -p $@

# PATCHED SOURCES
$(eval $(call patched_copy,$(M4_RELEASE_DIR),$(ECO1_PATCHES) $(ECO3_PATCHES) $(M4_PATCHES)))
$(eval $(call patched_copy,$(M4_DIR),$(ECO1_PATCHES) $(ECO3_PATCHES) $(M4_PATCHES) $(RESET_COPY_PATCHES) m4/revision.patch))

m4-sources: $(M4_DIR)/patched

# SYNTHESIS
# Release 2.0's, which the layout was built from. Rerun only when the
# patched RTL's content changes, so that a change of the bench alone leaves
# the netlist and the layout as they are.
$(M4_SYNTH)/synth.inputs: $(M4_RELEASE_DIR)/patched FORCE | $(M4_SYNTH)
	@sha256sum tools/synth.tcl $(CONSTRAINTS) $(M4_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(M4_NETLIST): $(M4_SYNTH)/synth.inputs
	$(SYNTHESIS) tools/synth.tcl $(M4_SYNTH) $(FUNC_SDC) $(M4_RTL) > $(M4_SYNTH)/synth.log 2>&1 \
		|| (tail -20 $(M4_SYNTH)/synth.log; exit 1)
	@grep -E "^cells|^area|^worst" $(M4_SYNTH)/synth.log

m4-synth: $(M4_NETLIST)

# The current copy's, the reference of the checks.
$(eval $(call reference_synthesis,$(M4_DIR),$(M4_REFERENCE),$(FUNC_SDC)))

# LAYOUT STAGES
# The released stage scripts, each run through flow/level_stage.tcl with the
# derivative's settings, on its own netlist and into its own folder. The
# site step also places the spare clusters.
M4_SETTINGS := $(FLOW_SETTINGS) flow/m4_settings.tcl flow/level_stage.tcl $(LAYOUT_M4_OPTIONS)
M4_STAGES := floorplan scan_swap pdn place_sites global_place scan_stitch detail_place clock_tree \
	global_route detail_route final eco
M4_ECO_SIGNOFF := $(M4_DIR)/signoff-final
M4_INPUTS_floorplan := $(M4_NETLIST)
M4_INPUTS_place_sites := flow/m4_spares.tcl flow/spares.tcl
M4_INPUTS_eco := $(M4_ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(M4_ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

# Each stage reads the database of the one before it.
M4_BEFORE_scan_swap := floorplan
M4_BEFORE_pdn := scan_swap
M4_BEFORE_place_sites := pdn
M4_BEFORE_global_place := place_sites
M4_BEFORE_scan_stitch := global_place
M4_BEFORE_detail_place := scan_stitch
M4_BEFORE_clock_tree := detail_place
M4_BEFORE_global_route := clock_tree
M4_BEFORE_detail_route := global_route
M4_BEFORE_final := detail_route
M4_BEFORE_eco := final
M4_STAGE_INPUTS = flow/$*.tcl $(M4_SETTINGS) $(M4_INPUTS_$*) $(addprefix $(M4_FLOW)/,$(addsuffix .odb,$(M4_BEFORE_$*)))

$(M4_FLOW)/%.inputs: FORCE | $(M4_FLOW)
	@(sha256sum $(M4_STAGE_INPUTS); echo "$(LAYOUT) $(LAYOUT_FLAGS)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(M4_FLOW)/floorplan.inputs: $(M4_NETLIST)
$(foreach stage,$(M4_STAGES),$(if $(M4_BEFORE_$(stage)),$(eval $(M4_FLOW)/$(stage).inputs: $(M4_FLOW)/$(M4_BEFORE_$(stage)).odb)))
$(M4_FLOW)/eco.inputs: $(M4_ECO_SIGNOFF)/report.json

$(M4_FLOW)/%.odb: $(M4_FLOW)/%.inputs
	STAGE=$* LEVEL_SETTINGS=flow/m4_settings.tcl ECO_PARASITICS=$(M4_ECO_SIGNOFF)/parasitics \
		ECO_TIMING=$(M4_ECO_SIGNOFF)/timing $(LAYOUT) $(LAYOUT_FLAGS) -exit flow/level_stage.tcl > $(M4_FLOW)/$*.log 2>&1 \
		|| (tail -20 $(M4_FLOW)/$*.log; exit 1)
	@grep -E "^($*|spares|spare_grid):|^worst slack|^tns" $(M4_FLOW)/$*.log || true

$(M4_FLOW)/final.def $(M4_FLOW)/eco.def: $(M4_FLOW)/%.def: $(M4_FLOW)/%.odb

.PHONY: m4-floorplan m4-place m4-route m4-eco

m4-floorplan: $(M4_FLOW)/place_sites.odb

m4-place: $(M4_FLOW)/detail_place.odb

m4-route: $(M4_FLOW)/final.odb

m4-eco: $(M4_FLOW)/eco.odb

# METAL REVISION
$(eval $(call metal_stage,$(M4_FLOW),flow/m4_settings.tcl,set 8))

.PHONY: m4-metal

m4-metal: $(M4_FLOW)/metal.odb

# ECO TIMING
# As for release 1.0: sign-off's own timing and parasitics of the routed
# layout, which the timing ECO repairs.
$(M4_ECO_SIGNOFF)/report.json: $(M4_FLOW)/final.odb | $(M4_DIR)
	signoff run $(M4_CONFIG) --only slack,electrical -D layout=final --out $(M4_ECO_SIGNOFF) \
		> $(M4_ECO_SIGNOFF).log 2>&1; test $$? -le 1 || (tail -20 $(M4_ECO_SIGNOFF).log; exit 1)
	@tail -4 $(M4_ECO_SIGNOFF).log

# FLOW CHECKS
# The release's checks of the stitched database, in both modes, as CI runs
# them under the strict layout run.
$(M4_FLOW)/checks.inputs: FORCE | $(M4_FLOW)
	@(sha256sum flow/checks.tcl tools/checks_hook.tcl $(M4_SETTINGS) $(M4_FLOW)/scan_stitch.odb; \
		echo "$(LAYOUT) $(LAYOUT_FLAGS)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(M4_FLOW)/checks.inputs: $(M4_FLOW)/scan_stitch.odb

$(M4_FLOW)/checks.done: $(M4_FLOW)/checks.inputs
	@for mode in func shift; do \
		echo "STAGE=checks STAGE_SCRIPT=tools/checks_hook.tcl LEVEL_SETTINGS=flow/m4_settings.tcl MODE=$$mode flow/level_stage.tcl"; \
		STAGE=checks STAGE_SCRIPT=tools/checks_hook.tcl LEVEL_SETTINGS=flow/m4_settings.tcl MODE=$$mode \
			$(LAYOUT) $(LAYOUT_FLAGS) -exit flow/level_stage.tcl \
			> $(M4_FLOW)/checks_$$mode.log 2>&1 || { grep -E "checks:|ERROR" $(M4_FLOW)/checks_$$mode.log; exit 1; }; \
		grep "^checks:" $(M4_FLOW)/checks_$$mode.log; \
	done
	@touch $@

# GDS
M4_DEF := $(M4_FLOW)/metal.def

$(M4_FLOW)/ibfb.gds: $(M4_FLOW)/metal.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd routed=$(M4_DEF) -rd out=$@ -rd lefs="$(ECO_LEFS)" \
		-rd layers=$(PLATFORM)/sg13g2.map \
		-rd gds="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds" \
		> $(M4_FLOW)/gds.log 2>&1 || (tail -20 $(M4_FLOW)/gds.log; exit 1)

.PHONY: m4-gds m4-handoff signoff-m4 m4-checks m4-drc-extra ci-m4 ci-m4-early ci-m4-flow

m4-gds: $(M4_FLOW)/ibfb.gds

# HAND-OFF VIEWS
# The release's rules, on the derivative's layout and into a folder of its own.
M4_HANDOFF := $(M4_DIR)/handoff

m4-handoff: $(M4_FLOW)/ibfb.gds
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(M4_HANDOFF) ROUTED_DEF=$(M4_DEF) FLOW_GDS=$< \
		VIEWS_STAGE=../m4/flow/metal

.PHONY: m4-check-handoff-sdc

m4-check-handoff-sdc:
	$(MAKE) --no-print-directory check-handoff-sdc HANDOFF_DIR=$(M4_HANDOFF) ROUTED_DEF=$(M4_DEF)

# SIGN-OFF
M4_OWN_CHECKS := $(addprefix m4-,check-floorplan clock-figures power-corners compare-views check-handoff-sdc equivalence \
	xcheck scan-sim check-sites mask-runs check-spares bench-seen-failing reset-window)

signoff-m4: $(M4_FLOW)/ibfb.gds $(M4_REFERENCE) | $(M4_DIR)/signoff
	$(MAKE) --no-print-directory $(M4_HANDOFF)/ibfb_pins.txt HANDOFF_DIR=$(M4_HANDOFF) ROUTED_DEF=$(M4_DEF)
	signoff run $(M4_CONFIG) $(SIGNOFF_FLAGS) --out $(M4_DIR)/signoff/full \
		> $(M4_DIR)/signoff/full.log 2>&1; echo $$? > $(M4_DIR)/signoff/full.status
	@tail -3 $(M4_DIR)/signoff/full.log
	@status=0; for check in $(M4_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	test $$status -eq 0 && test "$$(cat $(M4_DIR)/signoff/full.status)" -eq 0

m4-checks:
	@failed=""; for check in $(M4_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "m4-checks: FAIL$$failed"; exit 1; fi; \
	echo "m4-checks: PASS $(M4_OWN_CHECKS)"

# OWN CHECKS
# The release's scripts, given the derivative's netlists, layout and views.
# Placement is checked after detailed placement, as for release 1.0, and
# again on the routed layout.
.PHONY: $(M4_OWN_CHECKS)

m4-check-floorplan: $(M4_FLOW)/metal.odb
	python3 scripts/check_floorplan.py --flow $(M4_FLOW)
	python3 scripts/check_floorplan.py --flow $(M4_FLOW) --def $(M4_DEF)

m4-clock-figures: m4-handoff
	$(MAKE) --no-print-directory clock-figures HANDOFF_DIR=$(M4_HANDOFF) ROUTED_DEF=$(M4_DEF) \
		CLOCK_FIGURES_DIR=$(M4_DIR)/checks

m4-compare-views: m4-handoff
	VIEWS_DIR=$(M4_HANDOFF) ROUTED_DEF=$(M4_DEF) CHECK_DIR=$(M4_DIR)/checks/views python3 scripts/compare_views.py

# The two corners run side by side.
m4-power-corners: $(M4_FLOW)/ibfb.gds | $(M4_DIR)/signoff
	@for corner in $(POWER_CORNERS); do \
		python3 scripts/config_variant.py $(M4_CONFIG) $(M4_DIR)/signoff/power_$$corner.toml \
			power.corner=\"$$corner\" || exit 1; \
		(signoff run $(M4_DIR)/signoff/power_$$corner.toml --only power,ir --out $(M4_DIR)/signoff/power-$$corner \
			> $(M4_DIR)/signoff/power-$$corner.log 2>&1; echo $$? > $(M4_DIR)/signoff/power-$$corner.status) & \
	done; wait; status=0; for corner in $(POWER_CORNERS); do \
		echo "m4-power-corners: $$corner"; tail -2 $(M4_DIR)/signoff/power-$$corner.log; \
		test "$$(cat $(M4_DIR)/signoff/power-$$corner.status)" -eq 0 || status=1; \
	done; exit $$status

m4-equivalence: $(M4_REFERENCE) $(M4_FLOW)/metal.odb
	RTL_ROOT=$(M4_DIR) $(EQUIVALENCE) $(M4_DIR)/checks/equivalence $(M4_FLOW)/metal.v $(dir $(M4_REFERENCE))stages

m4-xcheck: $(M4_REFERENCE) $(M4_FLOW)/metal.odb
	tools/simulate.sh $(M4_DIR)/checks/xcheck/rtl $(M4_DIR) ibfb_xcheck_tb "XCHECK PASS" $(M4_DIR)/tb/ibfb_xcheck_tb.sv
	tools/simulate.sh $(M4_DIR)/checks/xcheck/synth $(M4_REFERENCE) ibfb_xcheck_tb "XCHECK PASS" $(M4_DIR)/tb/ibfb_xcheck_tb.sv
	tools/simulate.sh $(M4_DIR)/checks/xcheck/final $(M4_FLOW)/metal.v ibfb_xcheck_tb "XCHECK PASS" \
		$(M4_DIR)/tb/ibfb_xcheck_tb.sv

m4-scan-sim: $(M4_FLOW)/metal.odb
	tools/scan_sim.sh $(M4_DIR)/checks/scan $(M4_FLOW)/metal.v $(M4_FLOW)/scan_stitch.log

m4-check-sites: $(M4_FLOW)/metal.odb
	$(MAKE) --no-print-directory check-sites FLOW_DIR=$(M4_FLOW) ROUTED_DEF=$(M4_DEF) CHECKS_DIR=$(M4_DIR)/checks

# The bench's runs, the mask runs among them, on the RTL, its synthesis
# and the routed netlist.
m4-mask-runs: $(M4_REFERENCE) $(M4_FLOW)/metal.odb
	@status=0; for design in $(M4_DIR) $(M4_REFERENCE) $(M4_FLOW)/metal.v; do \
		$(MAKE) --no-print-directory m4-bench-runs DESIGN=$$design || status=1; \
	done; exit $$status

# The spares were placed in the flow, so the layout is its own start; the
# metal revision uses some.
m4-check-spares: $(M4_FLOW)/metal.odb
	python3 scripts/check_spares.py --used --start $(M4_DEF) --def $(M4_DEF) --lef $(ECO_LEFS)

# EXTRA DRC RULES
# Started as soon as the GDS exists, in a folder of its own.
m4-drc-extra: $(M4_FLOW)/ibfb.gds | $(M4_DIR)/signoff
	python3 scripts/config_variant.py $(M4_CONFIG) $(M4_DIR)/signoff/extra_rules.toml decks.extra_rules=true patience=6
	signoff run $(M4_DIR)/signoff/extra_rules.toml --only drc --out $(M4_DIR)/signoff/drc-extra \
		> $(M4_DIR)/signoff/drc-extra.log 2>&1; status=$$?; tail -4 $(M4_DIR)/signoff/drc-extra.log; exit $$status

# CONTINUOUS INTEGRATION
# The derivative's lock, design and bench, the early check on its
# synthesized netlist, and its flow through the scan stitch under the
# strict layout run with the flow's checks.
ci-m4: $(M4_DIR)/patched | $(M4_DIR)/signoff
	signoff run $(M4_CONFIG) --only lock,design,bench --out $(M4_DIR)/signoff/ci \
		> $(M4_DIR)/signoff/ci.log 2>&1; status=$$?; tail -4 $(M4_DIR)/signoff/ci.log; exit $$status

ci-m4-early: $(M4_REFERENCE) | $(M4_DIR)/signoff
	signoff run $(M4_CONFIG) --early $(M4_REFERENCE) --out $(M4_DIR)/signoff/ci-early \
		> $(M4_DIR)/signoff/ci-early.log 2>&1; status=$$?; tail -4 $(M4_DIR)/signoff/ci-early.log; exit $$status

ci-m4-flow:
	$(MAKE) --no-print-directory STRICT=1 $(M4_FLOW)/checks.done

# PICTURE
# The spare cells are drawn in black over the units.
doc/layout_m4.png: $(M4_FLOW)/metal.odb flow/picture.py | $(PICTURE_DIR)
	klayout -zz -r flow/picture.py -rd routed=$(M4_DEF) -rd out=$@ -rd width=2400 -rd added='^spare_' \
		-rd added_label="spare cells" -rd lefs="$(ECO_LEFS)" \
		> $(PICTURE_DIR)/layout_m4.log 2>&1 || (tail -20 $(PICTURE_DIR)/layout_m4.log; exit 1)
	@grep "^picture:" $(PICTURE_DIR)/layout_m4.log
