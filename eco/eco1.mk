# ECO 1: PER-BUNCH KICK MASK
# The patches apply to copies of the release's RTL, bench and model under
# build/eco1, never to the checkout. The patched RTL is synthesized for the
# equivalence checks, and the layout is patched from the release's routed
# database by script.
ECO1_DIR := build/eco1
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_CONFIG := signoff/ibfb_eco1.toml
ECO1_PATCHES := $(wildcard eco/*.patch)
ECO1_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.sv)
ECO1_RTL := $(addprefix $(ECO1_DIR)/,$(RTL_FILES))
ECO1_NETLIST := $(ECO1_DIR)/synth/ibfb.v
ECO1_DEF := $(ECO1_FLOW)/eco1.def
ECO1_HANDOFF := $(ECO1_DIR)/handoff
ECO1_CHECKS := $(ECO1_DIR)/checks
ECO1_SIGNOFF := $(ECO1_DIR)/signoff
ECO1_TIMING := $(ECO1_DIR)/signoff-patch
export ECO1_PARASITICS := $(ECO1_TIMING)/parasitics

.PHONY: eco1-sources eco1-synth eco1-patch eco1 eco1-gds eco1-handoff signoff-eco1 eco1-checks ci-eco1-bench eco1-drc-extra

$(ECO1_DIR) $(ECO1_FLOW) $(ECO1_CHECKS) $(ECO1_SIGNOFF):
	mkdir -p $@

# PATCHED SOURCES
$(ECO1_DIR)/sources.inputs: FORCE | $(ECO1_DIR)
	@sha256sum $(ECO1_PATCHES) $(ECO1_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_DIR)/patched: $(ECO1_DIR)/sources.inputs
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/model
	cp -r rtl tb model $(ECO1_DIR)/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1_DIR) -p1 < $$patch || exit 1; done
	touch $@

eco1-sources: $(ECO1_DIR)/patched

# SYNTHESIS OF THE PATCHED RTL
$(ECO1_NETLIST): $(ECO1_DIR)/patched tools/synth.tcl $(CONSTRAINTS)
	mkdir -p $(ECO1_DIR)/synth
	$(SYNTHESIS) tools/synth.tcl $(ECO1_DIR)/synth $(FUNC_SDC) $(ECO1_RTL) > $(ECO1_DIR)/synth/synth.log 2>&1 \
		|| (tail -20 $(ECO1_DIR)/synth/synth.log; exit 1)
	@grep -E "^cells|^area|^worst" $(ECO1_DIR)/synth/synth.log

eco1-synth: $(ECO1_NETLIST)

# PATCH OF THE ROUTED DATABASE
ECO1_INPUTS_eco1_patch := flow/eco1_patch.tcl flow/eco1_settings.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/eco.odb
ECO1_INPUTS_eco1 := flow/eco1_repair.tcl flow/eco1_settings.tcl $(FLOW_SETTINGS) $(ECO1_FLOW)/eco1_patch.odb \
	$(ECO1_PARASITICS)/slow_1p08V_125C.spef $(ECO1_PARASITICS)/fast_1p32V_m40C.spef

$(ECO1_FLOW)/%.inputs: FORCE | $(ECO1_FLOW)
	@(sha256sum $(ECO1_INPUTS_$*); echo "$(LAYOUT) $(LAYOUT_FLAGS)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_FLOW)/eco1_patch.inputs: $(FLOW_DIR)/eco.odb
$(ECO1_FLOW)/eco1.inputs: $(ECO1_FLOW)/eco1_patch.odb $(ECO1_TIMING)/report.json

$(ECO1_FLOW)/eco1_patch.odb: $(ECO1_FLOW)/eco1_patch.inputs
	$(LAYOUT) $(LAYOUT_FLAGS) -exit flow/eco1_patch.tcl > $(ECO1_FLOW)/eco1_patch.log 2>&1 \
		|| (tail -20 $(ECO1_FLOW)/eco1_patch.log; exit 1)
	@grep -E "^(eco1|eco1_patch|scan_stitch):" $(ECO1_FLOW)/eco1_patch.log

# The repair reads sign-off's own timing of the patched layout. A failing
# verdict is expected there, a configuration or tool error is not.
$(ECO1_TIMING)/report.json: $(ECO1_FLOW)/eco1_patch.odb
	signoff run $(ECO1_CONFIG) --only slack,electrical -D layout=eco1_patch --out $(ECO1_TIMING) \
		> $(ECO1_TIMING).log 2>&1; test $$? -le 1 || (tail -20 $(ECO1_TIMING).log; exit 1)
	@tail -4 $(ECO1_TIMING).log

$(ECO1_FLOW)/eco1.odb: $(ECO1_FLOW)/eco1.inputs
	$(LAYOUT) $(LAYOUT_FLAGS) -exit flow/eco1_repair.tcl > $(ECO1_FLOW)/eco1.log 2>&1 \
		|| (tail -20 $(ECO1_FLOW)/eco1.log; exit 1)
	@grep -E "^(eco1|eco1_before):" $(ECO1_FLOW)/eco1.log

$(ECO1_DEF): $(ECO1_FLOW)/eco1.odb

eco1-patch: $(ECO1_FLOW)/eco1_patch.odb

eco1: $(ECO1_FLOW)/eco1.odb

# GDS
$(ECO1_FLOW)/ibfb.gds: $(ECO1_DEF) flow/gds.py
	klayout -zz -r flow/gds.py -rd routed=$(ECO1_DEF) -rd out=$@ \
		-rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/$(SRAM).lef" \
		-rd layers=$(PLATFORM)/sg13g2.map \
		-rd gds="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds" \
		> $(ECO1_FLOW)/gds.log 2>&1 || (tail -20 $(ECO1_FLOW)/gds.log; exit 1)

eco1-gds: $(ECO1_FLOW)/ibfb.gds

# HAND-OFF VIEWS
# The release's rules, on the ECO's layout and into a folder of its own.
eco1-handoff: $(ECO1_FLOW)/ibfb.gds
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(ECO1_HANDOFF) ROUTED_DEF=$(ECO1_DEF) \
		FLOW_GDS=$(ECO1_FLOW)/ibfb.gds VIEWS_STAGE=../eco1/flow/eco1

# SIGN-OFF
ECO1_SIGNOFF_OUT := $(ECO1_SIGNOFF)/full

signoff-eco1: $(ECO1_FLOW)/ibfb.gds $(ECO1_NETLIST) | $(ECO1_SIGNOFF)
	$(MAKE) --no-print-directory $(ECO1_HANDOFF)/ibfb_pins.txt HANDOFF_DIR=$(ECO1_HANDOFF) ROUTED_DEF=$(ECO1_DEF)
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT) > $(ECO1_SIGNOFF_OUT).log 2>&1; \
		echo $$? > $(ECO1_SIGNOFF_OUT).status
	@tail -3 $(ECO1_SIGNOFF_OUT).log
	@status=0; for check in $(ECO1_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	test $$status -eq 0 && test "$$(cat $(ECO1_SIGNOFF_OUT).status)" -eq 0

# OWN CHECKS ON THE ECO'S LAYOUT
# The release's scripts, given the ECO's netlists, layout and views.
ECO1_OWN_CHECKS := eco1-check-floorplan eco1-clock-figures eco1-power-corners eco1-compare-views \
	eco1-equivalence eco1-xcheck eco1-scan-sim eco1-check-sites eco1-mask-runs

.PHONY: $(ECO1_OWN_CHECKS)

eco1-check-floorplan: $(ECO1_DEF)
	python3 scripts/check_floorplan.py --flow $(FLOW_DIR) --def $(ECO1_DEF)

eco1-clock-figures: eco1-handoff
	$(MAKE) --no-print-directory clock-figures HANDOFF_DIR=$(ECO1_HANDOFF) ROUTED_DEF=$(ECO1_DEF) \
		CLOCK_FIGURES_DIR=$(ECO1_CHECKS)

eco1-compare-views: eco1-handoff
	VIEWS_DIR=$(ECO1_HANDOFF) ROUTED_DEF=$(ECO1_DEF) CHECK_DIR=$(ECO1_CHECKS)/views python3 scripts/compare_views.py

# The two corners run side by side.
eco1-power-corners: $(ECO1_FLOW)/ibfb.gds | $(ECO1_SIGNOFF)
	@for corner in $(POWER_CORNERS); do \
		python3 scripts/config_variant.py $(ECO1_CONFIG) $(ECO1_SIGNOFF)/power_$$corner.toml power.corner=\"$$corner\" || exit 1; \
		(signoff run $(ECO1_SIGNOFF)/power_$$corner.toml --only power,ir --out $(ECO1_SIGNOFF)/power-$$corner \
			> $(ECO1_SIGNOFF)/power-$$corner.log 2>&1; echo $$? > $(ECO1_SIGNOFF)/power-$$corner.status) & \
	done; wait; status=0; for corner in $(POWER_CORNERS); do \
		echo "eco1-power-corners: $$corner"; tail -2 $(ECO1_SIGNOFF)/power-$$corner.log; \
		test "$$(cat $(ECO1_SIGNOFF)/power-$$corner.status)" -eq 0 || status=1; \
	done; exit $$status

eco1-equivalence: $(ECO1_NETLIST) $(ECO1_DEF)
	RTL_ROOT=$(ECO1_DIR) tools/eqcheck.sh $(ECO1_CHECKS)/eqcheck $(ECO1_FLOW)/eco1.v $(ECO1_DIR)/synth/stages

eco1-xcheck: $(ECO1_NETLIST) $(ECO1_DEF)
	tools/simulate.sh $(ECO1_CHECKS)/xcheck/rtl $(ECO1_DIR) ibfb_xcheck_tb "XCHECK PASS" $(ECO1_DIR)/tb/ibfb_xcheck_tb.sv
	tools/simulate.sh $(ECO1_CHECKS)/xcheck/synth $(ECO1_NETLIST) ibfb_xcheck_tb "XCHECK PASS" $(ECO1_DIR)/tb/ibfb_xcheck_tb.sv
	tools/simulate.sh $(ECO1_CHECKS)/xcheck/final $(ECO1_FLOW)/eco1.v ibfb_xcheck_tb "XCHECK PASS" $(ECO1_DIR)/tb/ibfb_xcheck_tb.sv

# The chain lengths come from the patch's own count of each chain.
eco1-scan-sim: $(ECO1_DEF)
	tools/scan_sim.sh $(ECO1_CHECKS)/scan $(ECO1_FLOW)/eco1.v $(ECO1_FLOW)/eco1_patch.log

eco1-check-sites: $(ECO1_DEF) | $(ECO1_CHECKS)
	SITES=$(FLOW_DIR)/place_sites.tsv DEF=$(ECO1_DEF) timeout 600 openroad -no_splash -threads $(CHECK_THREADS) \
		-exit scripts/check_sites.tcl > $(ECO1_CHECKS)/check_sites.log 2>&1 \
		&& grep -q "^check_sites: PASS" $(ECO1_CHECKS)/check_sites.log; status=$$?; \
	grep "^check_sites:" $(ECO1_CHECKS)/check_sites.log || tail -5 $(ECO1_CHECKS)/check_sites.log; exit $$status

# MASK RUNS
# Sign-off's bench check takes twelve runs, which the release's runs fill, so
# it runs the mask's extra bench only for coverage and mutants. These runs
# repeat them on the patched RTL, the patched RTL's synthesis and the ECO's
# routed netlist.
ECO1_MASK_RUNS := mask_single mask_clear mask_alternate mask_walk_one mask_walk_zero mask_commit_last \
	mask_resets mask_port_reset_sweep mask_relock
ECO1_BENCH := $(ECO1_DIR)/model/ibfb_model.sv $(ECO1_DIR)/tb/ibfb_tb_pkg.sv $(ECO1_DIR)/tb/ibfb_tb.sv

eco1-mask-runs: $(ECO1_NETLIST) $(ECO1_DEF)
	@status=0; for run in $(ECO1_MASK_RUNS); do \
		for design in rtl:$(ECO1_DIR) synth:$(ECO1_NETLIST) final:$(ECO1_FLOW)/eco1.v; do \
			tools/simulate.sh $(ECO1_CHECKS)/mask/$${design%%:*}_$$run $${design#*:} ibfb_tb "BENCH PASS" \
				$(ECO1_BENCH) +test=$$run +period_ns=6.944 || status=1; \
		done; \
	done; exit $$status

eco1-checks:
	@failed=""; for check in $(ECO1_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-checks: FAIL$$failed"; exit 1; fi; \
	echo "eco1-checks: PASS $(ECO1_OWN_CHECKS)"

# CONTINUOUS INTEGRATION
ci-eco1-bench: $(ECO1_DIR)/patched | $(ECO1_SIGNOFF)
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO1_SIGNOFF)/ci \
		> $(ECO1_SIGNOFF)/ci.log 2>&1; status=$$?; tail -4 $(ECO1_SIGNOFF)/ci.log; exit $$status

# PICTURE
# The patch's own cells are drawn in black over the units.
ECO1_ADDED := ^(eco1_|u_coeffs\.shadow_block|u_coeffs\.active_block|u_inverse\.kick_blocked)

doc/layout_eco1.png: $(ECO1_DEF) flow/picture.py | $(PICTURE_DIR)
	klayout -zz -r flow/picture.py -rd routed=$< -rd out=$@ -rd width=2400 -rd added='$(ECO1_ADDED)' \
		-rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/$(SRAM).lef" \
		> $(PICTURE_DIR)/layout_eco1.log 2>&1 || (tail -20 $(PICTURE_DIR)/layout_eco1.log; exit 1)
	@grep "^picture:" $(PICTURE_DIR)/layout_eco1.log

# The kit's extra DRC rules on the ECO's layout, as drc-extra for release 1.0.
eco1-drc-extra: $(ECO1_FLOW)/ibfb.gds | $(ECO1_SIGNOFF)
	python3 scripts/config_variant.py $(ECO1_CONFIG) $(ECO1_SIGNOFF)/extra_rules.toml decks.extra_rules=true patience=6
	signoff run $(ECO1_SIGNOFF)/extra_rules.toml --only drc --out $(ECO1_SIGNOFF)/drc-extra \
		> $(ECO1_SIGNOFF)/drc-extra.log 2>&1; status=$$?; tail -4 $(ECO1_SIGNOFF)/drc-extra.log; exit $$status
