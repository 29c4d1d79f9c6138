SYNTH_DIR := build/synth
FLOW_DIR := build/flow
NETLIST := $(SYNTH_DIR)/ibfb.v
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/ibfb_func.sdc
CONSTRAINTS := $(FUNC_SDC) constraints/ibfb_shift.sdc constraints/ibfb_common.sdc constraints/ibfb_flow.sdc
FLOW_SETTINGS := flow/settings.tcl $(CONSTRAINTS) tools/layout_options.tcl
SIGNOFF_CONFIG := signoff/ibfb.toml
ECO_SIGNOFF := build/signoff-final
export ECO_PARASITICS := $(ECO_SIGNOFF)/parasitics
export ECO_TIMING := $(ECO_SIGNOFF)/timing

# STAGE INPUTS
SYNTH_INPUTS := tools/synth.tcl $(RTL_FILES) $(CONSTRAINTS)
INPUTS_floorplan := flow/floorplan.tcl $(FLOW_SETTINGS) $(NETLIST)
INPUTS_scan_swap := flow/scan_swap.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/floorplan.odb
INPUTS_pdn := flow/pdn.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/scan_swap.odb
INPUTS_place_sites := flow/place_sites.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/pdn.odb
INPUTS_global_place := flow/global_place.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/place_sites.odb
INPUTS_scan_stitch := flow/scan_stitch.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/global_place.odb
INPUTS_detail_place := flow/detail_place.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/scan_stitch.odb
INPUTS_clock_tree := flow/clock_tree.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/detail_place.odb
INPUTS_global_route := flow/global_route.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/clock_tree.odb
INPUTS_detail_route := flow/detail_route.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/global_route.odb
INPUTS_final := flow/final.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/detail_route.odb
INPUTS_eco := flow/eco.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/final.odb \
	$(ECO_PARASITICS)/slow_1p08V_125C.spef $(ECO_PARASITICS)/fast_1p32V_m40C.spef
INPUTS_checks := flow/checks.tcl tools/checks_hook.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/scan_stitch.odb

include tools/tools.mk

# Each stamp needs the database that the stage before it wrote.
$(FLOW_DIR)/floorplan.inputs: $(NETLIST)
$(FLOW_DIR)/scan_swap.inputs: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/pdn.inputs: $(FLOW_DIR)/scan_swap.odb
$(FLOW_DIR)/place_sites.inputs: $(FLOW_DIR)/pdn.odb
$(FLOW_DIR)/global_place.inputs: $(FLOW_DIR)/place_sites.odb
$(FLOW_DIR)/scan_stitch.inputs: $(FLOW_DIR)/global_place.odb
$(FLOW_DIR)/detail_place.inputs: $(FLOW_DIR)/scan_stitch.odb
$(FLOW_DIR)/clock_tree.inputs: $(FLOW_DIR)/detail_place.odb
$(FLOW_DIR)/global_route.inputs: $(FLOW_DIR)/clock_tree.odb
$(FLOW_DIR)/detail_route.inputs: $(FLOW_DIR)/global_route.odb
$(FLOW_DIR)/final.inputs: $(FLOW_DIR)/detail_route.odb
$(FLOW_DIR)/eco.inputs: $(FLOW_DIR)/final.odb $(ECO_SIGNOFF)/report.json
$(FLOW_DIR)/checks.inputs: $(FLOW_DIR)/scan_stitch.odb

.PHONY: synth floorplan place ci-flow check-floorplan clock-tree route gds eco picture handoff handoff-views signoff signoff-release

synth: $(NETLIST)

floorplan: $(FLOW_DIR)/pdn.odb

place: $(FLOW_DIR)/detail_place.odb

ci-flow:
	$(MAKE) STRICT=1 $(FLOW_DIR)/checks.done

check-floorplan: $(FLOW_DIR)/detail_place.odb
	python3 scripts/check_floorplan.py --flow $(FLOW_DIR)

clock-tree: $(FLOW_DIR)/clock_tree.odb

route: $(FLOW_DIR)/final.odb

gds: $(FLOW_DIR)/ibfb.gds

eco: $(FLOW_DIR)/eco.odb

# A stage writes its DEF with its database.
$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb
$(FLOW_DIR)/eco.def: $(FLOW_DIR)/eco.odb

# ECO TIMING
# The ECO repairs what sign-off's timing finds on the routed layout, from
# sign-off's own parasitics. A failing verdict is expected there, a
# configuration or tool error is not.
$(ECO_SIGNOFF)/report.json: $(FLOW_DIR)/final.odb
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical -D layout=final --out $(ECO_SIGNOFF) \
		> $(ECO_SIGNOFF).log 2>&1; test $$? -le 1 || (tail -20 $(ECO_SIGNOFF).log; exit 1)
	@tail -4 $(ECO_SIGNOFF).log

# GDS
# The cells and the SRAM are merged from the kit in place.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
ROUTED_DEF := $(FLOW_DIR)/eco.def
GDS_INPUTS := flow/gds.py $(ROUTED_DEF)

$(FLOW_DIR)/gds.inputs: FORCE | $(FLOW_DIR)
	@sha256sum $(GDS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/gds.inputs: $(ROUTED_DEF)

$(FLOW_DIR)/ibfb.gds: $(FLOW_DIR)/gds.inputs
	klayout -zz -r flow/gds.py -rd routed=$(ROUTED_DEF) -rd out=$@ \
		-rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/$(SRAM).lef" \
		-rd layers=$(PLATFORM)/sg13g2.map \
		-rd gds="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds" \
		> $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; exit 1)

# PICTURE
PICTURE_DIR := build/picture
doc/layout.png: PICTURE_WIDTH := 2400
doc/layout_small.png: PICTURE_WIDTH := 1000

doc/layout.png doc/layout_small.png: $(ROUTED_DEF) flow/picture.py | $(PICTURE_DIR)
	klayout -zz -r flow/picture.py -rd routed=$< -rd out=$@ -rd width=$(PICTURE_WIDTH) \
		-rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/$(SRAM).lef" \
		> $(PICTURE_DIR)/$(basename $(@F)).log 2>&1 || (tail -20 $(PICTURE_DIR)/$(basename $(@F)).log; exit 1)
	@grep "^picture:" $(PICTURE_DIR)/$(basename $(@F)).log

$(PICTURE_DIR):
	mkdir -p $@

picture: doc/layout.png doc/layout_small.png

# HAND-OFF VIEWS
# Each corner's Liberty is written in a session of its own, from
# constraints without the driving cells of the slow library. Files that
# only build the views stand beside the hand-off folder.
HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)-work
VIEWS := $(addprefix $(HANDOFF_DIR)/ibfb,.gds .lef _slow.lib _fast.lib .v _slow.spef _fast.spef .sdc _pins.txt)
FLOW_GDS := $(FLOW_DIR)/ibfb.gds
VIEWS_STAGE := eco
VIEWS_FUNC_SDC := $(FUNC_SDC)
ROUTED_DB = $(basename $(ROUTED_DEF)).odb

# Every release: release 1.0's views here, each later one's in its own folder.
handoff: handoff-views eco1-handoff eco2-handoff eco3-handoff eco4-handoff m4-handoff f160-handoff lp-handoff

handoff-views: $(VIEWS)

$(HANDOFF_DIR) $(HANDOFF_WORK):
	mkdir -p $@

$(HANDOFF_DIR)/ibfb.gds: $(FLOW_GDS) | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/ibfb.v: $(ROUTED_DB) | $(HANDOFF_DIR)
	cp $(basename $(ROUTED_DEF)).v $@

# The chip team times the block without the sign-off procedures, so each
# hand-off SDC names a register clock pin as the reference of the port
# delays: the one nearest the mean clock arrival at both corners of the
# routed layout, on the hand-off parasitics. The views keep the procedures.
CLOCK_ARRIVALS = CORNER=$* ROUTED_DEF=$(ROUTED_DEF) ARRIVALS_SPEF=$< ARRIVALS_SDC=$(word 2,$^) ARRIVALS=$@ \
	openroad -no_splash -threads 4 -exit scripts/clock_arrivals.tcl > $(@:.tsv=.log) 2>&1 \
	|| (tail -20 $(@:.tsv=.log); exit 1)

$(HANDOFF_WORK)/arrivals_func_%.tsv: $(HANDOFF_DIR)/ibfb_%.spef $(VIEWS_FUNC_SDC) $(CONSTRAINTS) scripts/clock_arrivals.tcl \
		| $(HANDOFF_WORK)
	$(CLOCK_ARRIVALS)

$(HANDOFF_WORK)/arrivals_shift_%.tsv: $(HANDOFF_DIR)/ibfb_%.spef constraints/ibfb_shift.sdc $(CONSTRAINTS) \
		scripts/clock_arrivals.tcl | $(HANDOFF_WORK)
	$(CLOCK_ARRIVALS)

$(HANDOFF_DIR)/ibfb.sdc: $(HANDOFF_WORK)/arrivals_func_slow.tsv $(HANDOFF_WORK)/arrivals_func_fast.tsv scripts/view_sdc.py
	python3 scripts/view_sdc.py $(addprefix --arrivals ,$(filter %.tsv,$^)) $(VIEWS_FUNC_SDC) $@

$(HANDOFF_DIR)/ibfb_shift.sdc: $(HANDOFF_WORK)/arrivals_shift_slow.tsv $(HANDOFF_WORK)/arrivals_shift_fast.tsv \
		scripts/view_sdc.py
	python3 scripts/view_sdc.py $(addprefix --arrivals ,$(filter %.tsv,$^)) constraints/ibfb_shift.sdc $@

$(HANDOFF_WORK)/ibfb_views.sdc: $(CONSTRAINTS) $(VIEWS_FUNC_SDC) scripts/view_sdc.py | $(HANDOFF_WORK)
	python3 scripts/view_sdc.py --no-driving-cells $(VIEWS_FUNC_SDC) $@

$(HANDOFF_DIR)/ibfb_pins.txt: $(ROUTED_DEF) scripts/pin_order.py | $(HANDOFF_DIR)
	python3 scripts/pin_order.py $< $@

$(HANDOFF_DIR)/ibfb_%.spef: $(ROUTED_DEF) flow/views_spef.tcl flow/settings.tcl | $(HANDOFF_DIR)
	CORNER=$* VIEWS_DEF=$< VIEWS_SPEF=$@ openroad -no_splash -threads 8 -exit flow/views_spef.tcl \
		> $(HANDOFF_DIR)/spef_$*.log 2>&1 || (tail -20 $(HANDOFF_DIR)/spef_$*.log; exit 1)

$(HANDOFF_DIR)/ibfb_%.lib: $(HANDOFF_DIR)/ibfb_%.spef $(HANDOFF_WORK)/ibfb_views.sdc flow/views.tcl $(ROUTED_DB)
	CORNER=$* VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_SDC=$(HANDOFF_WORK)/ibfb_views.sdc VIEWS_SPEF=$< VIEWS_LIB=$@ \
		VIEWS_LEF=$(HANDOFF_DIR)/ibfb.lef $(LAYOUT) $(LAYOUT_FLAGS) -exit flow/views.tcl \
		> $(HANDOFF_DIR)/views_$*.log 2>&1 || (tail -20 $(HANDOFF_DIR)/views_$*.log; exit 1)

$(HANDOFF_DIR)/ibfb.lef: $(HANDOFF_DIR)/ibfb_slow.lib

# VIEWS AGAINST THE LAYOUT
# Each corner's view is timed in a wrapper against the flat block, on the
# same parasitics and constraints.
SIGNOFF_CHECKS += compare-views

.PHONY: compare-views

compare-views: $(HANDOFF_DIR)/ibfb_slow.lib $(HANDOFF_DIR)/ibfb_fast.lib $(HANDOFF_DIR)/ibfb_slow.spef $(HANDOFF_DIR)/ibfb_fast.spef
	VIEWS_DIR=$(HANDOFF_DIR) VIEWS_SDC=$(HANDOFF_WORK)/ibfb_views.sdc ROUTED_DEF=$(ROUTED_DEF) \
		python3 scripts/compare_views.py

# HAND-OFF SDC CHECK
# Each SDC of a hand-off folder is loaded alone in a plain timing session on
# the routed netlist and the kit's slow Liberty, with source disabled, and
# its clocks and port delays are held to the integration notes.
HANDOFF_SDCS := $(HANDOFF_DIR)/ibfb.sdc
SDC_CHECK_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
HANDOFF_SDC_CHECKS := check-handoff-sdc eco1-check-handoff-sdc eco2-check-handoff-sdc eco3-check-handoff-sdc \
	eco4-check-handoff-sdc m4-check-handoff-sdc f160-check-handoff-sdc lp-check-handoff-sdc

.PHONY: check-handoff-sdc handoff-sdc-check

check-handoff-sdc: $(HANDOFF_SDCS)
	python3 scripts/check_handoff_sdc.py $(HANDOFF_DIR) --netlist $(basename $(ROUTED_DEF)).v \
		--liberty $(SDC_CHECK_LIBERTY) --check-dir $(HANDOFF_WORK)/sdc_check

# Every release's folder, each to its end.
handoff-sdc-check:
	@failed=""; for check in $(HANDOFF_SDC_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-sdc-check: FAIL$$failed"; exit 1; fi; \
	echo "handoff-sdc-check: PASS $(HANDOFF_SDC_CHECKS)"

# SIGN-OFF
# Every stage is rebuilt as its inputs require, then the sign-off command
# and the project's own checks run, each to its end. Further checks join
# SIGNOFF_CHECKS as make targets.
SIGNOFF_OUT := build/signoff/full
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS += check-floorplan
SIGNOFF_CHECKS += check-handoff-sdc

# Release 1.0, each ECO and the four-mode derivative are signed off in turn,
# each with its own checks. The speed grade and then the power-recovery level
# are signed off with their own checks beside them, since they share no file
# with them. Three sign-off runs side by side with the extra DRC runs ran
# out of memory on 48 GB, so the two share one background job. The GDS of the derivative, the grade and the level are built
# first, so that the kit's extra DRC rules run on all three beside the other
# sign-off runs.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory m4-gds f160-gds lp-gds || status=1; \
	rm -f $(M4_DIR)/drc-extra.status $(F160_DIR)/drc-extra.status $(F160_DIR)/signoff.status \
		$(LP_DIR)/drc-extra.status $(LP_DIR)/signoff.status; \
	($(MAKE) --no-print-directory m4-drc-extra -o $(M4_FLOW)/ibfb.gds > $(M4_DIR)/drc-extra.make.log 2>&1; \
		echo $$? > $(M4_DIR)/drc-extra.status) & \
	($(MAKE) --no-print-directory f160-drc-extra -o $(F160_FLOW)/ibfb.gds > $(F160_DIR)/drc-extra.make.log 2>&1; \
		echo $$? > $(F160_DIR)/drc-extra.status) & \
	($(MAKE) --no-print-directory lp-drc-extra -o $(LP_FLOW)/ibfb.gds > $(LP_DIR)/drc-extra.make.log 2>&1; \
		echo $$? > $(LP_DIR)/drc-extra.status) & \
	($(MAKE) --no-print-directory signoff-f160 > $(F160_DIR)/signoff.make.log 2>&1; \
		echo $$? > $(F160_DIR)/signoff.status; \
		$(MAKE) --no-print-directory signoff-lp > $(LP_DIR)/signoff.make.log 2>&1; \
		echo $$? > $(LP_DIR)/signoff.status) & \
	$(MAKE) --no-print-directory signoff-release || status=1; \
	$(MAKE) --no-print-directory signoff-eco1 || status=1; \
	$(MAKE) --no-print-directory signoff-eco2 || status=1; \
	$(MAKE) --no-print-directory signoff-eco3 || status=1; \
	$(MAKE) --no-print-directory signoff-eco4 || status=1; \
	$(MAKE) --no-print-directory signoff-m4 || status=1; \
	wait; \
	echo "signoff-f160:"; grep -E "^(SIGNOFF|f160-[a-z-]+:|[a-z_]+: (PASS|FAIL)|FAIL|PASS)" $(F160_DIR)/signoff.make.log; \
	test "$$(cat $(F160_DIR)/signoff.status 2>/dev/null)" = 0 || status=1; \
	echo "signoff-lp:"; grep -E "^(SIGNOFF|lp-[a-z-]+:|[a-z_]+: (PASS|FAIL)|FAIL|PASS)" $(LP_DIR)/signoff.make.log; \
	test "$$(cat $(LP_DIR)/signoff.status 2>/dev/null)" = 0 || status=1; \
	echo "m4-drc-extra:"; tail -4 $(M4_DIR)/drc-extra.make.log; \
	test "$$(cat $(M4_DIR)/drc-extra.status 2>/dev/null)" = 0 || status=1; \
	echo "f160-drc-extra:"; tail -4 $(F160_DIR)/drc-extra.make.log; \
	test "$$(cat $(F160_DIR)/drc-extra.status 2>/dev/null)" = 0 || status=1; \
	echo "lp-drc-extra:"; tail -4 $(LP_DIR)/drc-extra.make.log; \
	test "$$(cat $(LP_DIR)/drc-extra.status 2>/dev/null)" = 0 || status=1; \
	exit $$status

signoff-release: $(FLOW_DIR)/ibfb.gds $(HANDOFF_DIR)/ibfb_pins.txt | build/signoff
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1; echo $$? > $(SIGNOFF_OUT).status
	@tail -3 $(SIGNOFF_OUT).log
	@status=0; for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	test $$status -eq 0 && test "$$(cat $(SIGNOFF_OUT).status)" -eq 0

build/signoff:
	mkdir -p $@

# CLOCK FIGURES
# Insertion delay and skew of both clocks on the routed layout with the
# hand-off parasitics, for the integration notes. Each corner runs in a
# session of its own, so that the delays of the two never mix. A LIMIT from
# the environment is dropped, so that the specification's limit holds.
CLOCK_FIGURES_DIR := build/checks
SIGNOFF_CHECKS += clock-figures

.PHONY: clock-figures

clock-figures: $(HANDOFF_DIR)/ibfb_slow.spef $(HANDOFF_DIR)/ibfb_fast.spef
	@mkdir -p $(CLOCK_FIGURES_DIR)
	@status=0; \
	for corner in slow fast; do \
		log=$(CLOCK_FIGURES_DIR)/clock_figures_$$corner.log; \
		echo "CORNER=$$corner DEF=$(ROUTED_DEF) SPEF=$(HANDOFF_DIR)/ibfb_$$corner.spef openroad -exit scripts/clock_figures.tcl"; \
		env -u LIMIT CORNER=$$corner DEF=$(ROUTED_DEF) SPEF=$(HANDOFF_DIR)/ibfb_$$corner.spef \
			REPORT=$(CLOCK_FIGURES_DIR)/clock_figures_$$corner.rpt \
			timeout 900 openroad -no_splash -threads 4 -exit scripts/clock_figures.tcl > $$log 2>&1 \
			&& grep -q "^clock_figures: PASS" $$log || status=1; \
		grep "^clock_figures:" $$log || tail -5 $$log; \
	done; \
	exit $$status

# SEPARATE SIGN-OFF RUNS
# The kit's extra DRC rules, and power and IR drop at the slow and fast
# corners, each run from a variant of the configuration that changes only
# that setting, with its own output folder.
VARIANT := python3 scripts/config_variant.py $(SIGNOFF_CONFIG)
POWER_CORNERS := slow_1p08V_125C fast_1p32V_m40C

.PHONY: drc-extra power-corners

drc-extra: $(FLOW_DIR)/ibfb.gds | build/signoff
	$(VARIANT) build/signoff/extra_rules.toml decks.extra_rules=true patience=6
	signoff run build/signoff/extra_rules.toml --only drc --out build/signoff/drc-extra \
		> build/signoff/drc-extra.log 2>&1; status=$$?; tail -4 build/signoff/drc-extra.log; exit $$status

# The two corners run side by side.
power-corners: $(FLOW_DIR)/ibfb.gds | build/signoff
	@for corner in $(POWER_CORNERS); do \
		$(VARIANT) build/signoff/power_$$corner.toml power.corner=\"$$corner\" || exit 1; \
		(signoff run build/signoff/power_$$corner.toml --only power,ir --out build/signoff/power-$$corner \
			> build/signoff/power-$$corner.log 2>&1; echo $$? > build/signoff/power-$$corner.status) & \
	done; wait; status=0; for corner in $(POWER_CORNERS); do \
		echo "power-corners: $$corner"; tail -2 build/signoff/power-$$corner.log; \
		test "$$(cat build/signoff/power-$$corner.status)" -eq 0 || status=1; \
	done; exit $$status

SIGNOFF_CHECKS += power-corners

# CONTINUOUS INTEGRATION
# Each step runs to its end, and the closing line counts the steps that
# passed and failed.
CI_STEPS := ci-bench ci-eco1 ci-eco2 ci-eco3 ci-eco3-bench ci-eco4 ci-eco4-bench ci-flow equivalence ci-early ci-floorplan \
	ci-m4 ci-m4-early ci-m4-flow ci-f160 ci-f160-early

.PHONY: ci ci-bench ci-early ci-floorplan

ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
		else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-bench: | build/signoff
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci \
		> build/signoff/ci.log 2>&1; status=$$?; tail -4 build/signoff/ci.log; exit $$status

ci-early: | build/signoff
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/scan_stitch.def --out build/signoff/ci-early \
		> build/signoff/ci-early.log 2>&1; status=$$?; tail -4 build/signoff/ci-early.log; exit $$status

# The strict layout run also fails placement on hold, which only the clock
# tree can mend, so the floorplan check takes the ordinary placement.
ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

include tools/checks.mk
include eco/eco1.mk
include eco/levels.mk
include eco/eco2.mk
include eco/eco3.mk
include eco/metal_levels.mk
include eco/eco4.mk
include m4/m4.mk
include m4/bench.mk
include f160/f160.mk
include f160/bench.mk
include eco/reset_window.mk
include lp/lp.mk
include lp/bench.mk
include lp/power.mk
include lp/breakdown.mk
include lp/signoff.mk
