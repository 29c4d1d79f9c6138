# RELEASES 4.0 AND 4.1: ROUTED LAYOUT, SIGN-OFF AND HAND-OFF
# The level from its global route to GDS by the released stage scripts, its
# timing ECO on sign-off's parasitics, the metal revision of release 4.1,
# its hand-off views and its sign-off with the project's own checks, as at
# release 3.1.
.PHONY: lp-route lp-eco lp-metal lp-gds lp-handoff signoff-lp lp-checks lp-drc-extra

lp-route: $(LP_FLOW)/final.odb

lp-eco: $(LP_FLOW)/eco.odb

lp-metal: $(LP_FLOW)/metal.odb

lp-gds: $(LP_FLOW)/ibfb.gds

# ECO TIMING
# Sign-off's own timing and parasitics of the routed layout before the ECO,
# which the ECO stage repairs.
$(LP_ECO_SIGNOFF)/report.json: $(LP_FLOW)/final.odb | $(LP_DIR)
	signoff run $(LP_CONFIG) --only slack,electrical -D layout=final --out $(LP_ECO_SIGNOFF) \
		> $(LP_ECO_SIGNOFF).log 2>&1; test $$? -le 1 || (tail -20 $(LP_ECO_SIGNOFF).log; exit 1)
	@tail -4 $(LP_ECO_SIGNOFF).log

# METAL REVISION
$(eval $(call metal_stage,$(LP_FLOW),$(LP_SETTINGS),set 8))

# GDS
$(LP_FLOW)/ibfb.gds: $(LP_FLOW)/metal.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd routed=$(LP_DEF) -rd out=$@ -rd lefs="$(ECO_LEFS)" \
		-rd layers=$(PLATFORM)/sg13g2.map \
		-rd gds="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds" \
		> $(LP_FLOW)/gds.log 2>&1 || (tail -20 $(LP_FLOW)/gds.log; exit 1)

# HAND-OFF VIEWS
# The release's rules on the level's layout, with its settings and release
# 1.0's functional constraints at 6.944 ns, into a folder of its own. The
# shift mode's constraints join them as a second SDC.
LP_HANDOFF := $(LP_DIR)/handoff
LP_VIEWS := HANDOFF_DIR=$(LP_HANDOFF) ROUTED_DEF=$(LP_DEF) VIEWS_FUNC_SDC=$(FUNC_SDC)

lp-handoff: $(LP_FLOW)/ibfb.gds
	LEVEL_SETTINGS=$(LP_SETTINGS) $(MAKE) --no-print-directory handoff-views $(LP_VIEWS) FLOW_GDS=$< \
		VIEWS_STAGE=metal $(LP_HANDOFF)/ibfb_shift.sdc

.PHONY: lp-check-handoff-sdc

lp-check-handoff-sdc:
	LEVEL_SETTINGS=$(LP_SETTINGS) $(MAKE) --no-print-directory check-handoff-sdc $(LP_VIEWS) \
		HANDOFF_SDCS="$(LP_HANDOFF)/ibfb.sdc $(LP_HANDOFF)/ibfb_shift.sdc"

# SIGN-OFF
LP_OWN_CHECKS := $(addprefix lp-,check-floorplan clock-figures power-corners compare-views check-handoff-sdc equivalence xcheck \
	scan-sim check-sites bench-netlists check-spares bench-seen-failing reset-window checks-seen-failing \
	clock-figures-seen-failing)

signoff-lp: $(LP_FLOW)/ibfb.gds $(LP_REFERENCE) | $(LP_DIR)/signoff
	$(MAKE) --no-print-directory $(LP_HANDOFF)/ibfb_pins.txt $(LP_VIEWS)
	signoff run $(LP_CONFIG) $(SIGNOFF_FLAGS) --out $(LP_DIR)/signoff/full \
		> $(LP_DIR)/signoff/full.log 2>&1; echo $$? > $(LP_DIR)/signoff/full.status
	@tail -3 $(LP_DIR)/signoff/full.log
	@status=0; for check in $(LP_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	test $$status -eq 0 && test "$$(cat $(LP_DIR)/signoff/full.status)" -eq 0

lp-checks:
	@failed=""; for check in $(LP_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "lp-checks: FAIL$$failed"; exit 1; fi; \
	echo "lp-checks: PASS $(LP_OWN_CHECKS)"

# OWN CHECKS
# The release's scripts, given the level's settings, netlists, layout and
# views. The floorplan, site and spare checks of lp.mk read the detailed
# placement, and the routed layout once it exists.
.PHONY: lp-clock-figures lp-compare-views lp-power-corners lp-equivalence lp-xcheck lp-scan-sim lp-bench-netlists

lp-clock-figures: lp-handoff | $(LP_CHECKS)
	LEVEL_SETTINGS=$(LP_SETTINGS) $(MAKE) --no-print-directory clock-figures $(LP_VIEWS) \
		CLOCK_FIGURES_DIR=$(LP_CHECKS)

# The clock figures fail at release 4.0's layout, the metal stage's start,
# where two clock pins exceed the clock-path transition at the slow corner.
.PHONY: lp-clock-figures-seen-failing

lp-clock-figures-seen-failing: $(LP_FLOW)/eco.odb | $(LP_CHECKS)
	CORNER=slow VIEWS_DEF=$(LP_FLOW)/eco.def VIEWS_SPEF=$(LP_CHECKS)/eco_slow.spef \
		openroad -no_splash -threads 8 -exit flow/views_spef.tcl > $(LP_CHECKS)/eco_slow_spef.log 2>&1 \
		|| (tail -5 $(LP_CHECKS)/eco_slow_spef.log; exit 1)
	@env -u LIMIT LEVEL_SETTINGS=$(LP_SETTINGS) CORNER=slow DEF=$(LP_FLOW)/eco.def SPEF=$(LP_CHECKS)/eco_slow.spef \
		REPORT=$(LP_CHECKS)/clock_figures_eco_slow.rpt \
		timeout 900 openroad -no_splash -threads 4 -exit scripts/clock_figures.tcl > $(LP_CHECKS)/clock_figures_eco_slow.log 2>&1; \
		status=$$?; grep "^clock_figures: FAIL" $(LP_CHECKS)/clock_figures_eco_slow.log; \
		if test $$status -ne 0 && grep -q "^clock_figures: FAIL, .*clock-path transition" $(LP_CHECKS)/clock_figures_eco_slow.log; then \
			echo "lp-clock-figures-seen-failing: PASS, the clock figures fail at release 4.0's layout"; \
		else echo "lp-clock-figures-seen-failing: FAIL, the clock figures did not fail on the clock-path transition"; exit 1; fi

lp-compare-views: lp-handoff
	LEVEL_SETTINGS=$(LP_SETTINGS) VIEWS_DIR=$(LP_HANDOFF) ROUTED_DEF=$(LP_DEF) \
		CHECK_DIR=$(LP_CHECKS)/views python3 scripts/compare_views.py

# The two corners run side by side.
lp-power-corners: $(LP_FLOW)/ibfb.gds | $(LP_DIR)/signoff
	@for corner in $(POWER_CORNERS); do \
		python3 scripts/config_variant.py $(LP_CONFIG) $(LP_DIR)/signoff/power_$$corner.toml \
			power.corner=\"$$corner\" || exit 1; \
		(signoff run $(LP_DIR)/signoff/power_$$corner.toml --only power,ir --out $(LP_DIR)/signoff/power-$$corner \
			> $(LP_DIR)/signoff/power-$$corner.log 2>&1; echo $$? > $(LP_DIR)/signoff/power-$$corner.status) & \
	done; wait; status=0; for corner in $(POWER_CORNERS); do \
		echo "lp-power-corners: $$corner"; tail -2 $(LP_DIR)/signoff/power-$$corner.log; \
		test "$$(cat $(LP_DIR)/signoff/power-$$corner.status)" -eq 0 || status=1; \
	done; exit $$status

lp-equivalence: $(LP_REFERENCE) $(LP_FLOW)/metal.odb | $(LP_DIR)/checks
	RTL_ROOT=$(LP_DIR) $(EQUIVALENCE) $(LP_DIR)/checks/equivalence $(LP_FLOW)/metal.v $(dir $(LP_REFERENCE))stages

lp-xcheck: $(LP_REFERENCE) $(LP_FLOW)/metal.odb
	tools/simulate.sh $(LP_DIR)/checks/xcheck/rtl $(LP_DIR) ibfb_xcheck_tb "XCHECK PASS" $(LP_DIR)/tb/ibfb_xcheck_tb.sv
	tools/simulate.sh $(LP_DIR)/checks/xcheck/synth $(LP_REFERENCE) ibfb_xcheck_tb "XCHECK PASS" \
		$(LP_DIR)/tb/ibfb_xcheck_tb.sv
	tools/simulate.sh $(LP_DIR)/checks/xcheck/final $(LP_FLOW)/metal.v ibfb_xcheck_tb "XCHECK PASS" \
		$(LP_DIR)/tb/ibfb_xcheck_tb.sv

lp-scan-sim: $(LP_FLOW)/metal.odb
	tools/scan_sim.sh $(LP_DIR)/checks/scan $(LP_FLOW)/metal.v $(LP_FLOW)/scan_stitch.log

# The bench's runs, the extra and framing runs among them, on the RTL, its
# synthesis and the routed netlist.
lp-bench-netlists: $(LP_REFERENCE) $(LP_FLOW)/metal.odb
	@status=0; for design in $(LP_DIR) $(LP_REFERENCE) $(LP_FLOW)/metal.v; do \
		$(MAKE) --no-print-directory lp-bench-runs DESIGN=$$design || status=1; \
	done; exit $$status

# EXTRA DRC RULES
# Started as soon as the GDS exists, in a folder of its own.
lp-drc-extra: $(LP_FLOW)/ibfb.gds | $(LP_DIR)/signoff
	python3 scripts/config_variant.py $(LP_CONFIG) $(LP_DIR)/signoff/extra_rules.toml decks.extra_rules=true patience=6
	signoff run $(LP_DIR)/signoff/extra_rules.toml --only drc --out $(LP_DIR)/signoff/drc-extra \
		> $(LP_DIR)/signoff/drc-extra.log 2>&1; status=$$?; tail -4 $(LP_DIR)/signoff/drc-extra.log; exit $$status

# GATE ENABLES
# The worst setup and hold path into every clock gate's enable, on
# sign-off's extraction of the routed level, a corner a session.
.PHONY: lp-gate-enables

lp-gate-enables: $(LP_DIR)/signoff/full/report.json | $(LP_CHECKS)
	@status=0; \
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
		name=$${corner%%:*}; log=$(LP_CHECKS)/gate_enables_$$name.log; \
		CORNER=$$name DEF=$(LP_DEF) SPEF=$(LP_DIR)/signoff/full/parasitics/$${corner#*:}.spef \
			timeout 900 openroad -no_splash -threads 4 -exit scripts/gate_enables.tcl > $$log 2>&1 || status=1; \
		grep "^gate_enables:" $$log | sort -k4,4g | head -6; \
	done; \
	exit $$status
