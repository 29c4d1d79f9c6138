# RELEASES BUILT AS ECOS
# Level ecoN keeps its routed database in build/ecoN/flow/ecoN.odb, with
# the DEF and netlist that the same step writes beside it, and is judged by
# signoff/ibfb_ecoN.toml. Rules depend on the database, whose step has a
# recipe, so that make sees the DEF's new time.
# Its GDS, views, sign-off and own checks follow the rules below. A level's
# RTL, bench and model are the patched copy in ECO<N>_RTL_DIR and their
# synthesis ECO<N>_SYNTH, or else release 1.1's in build/eco1.
.SECONDEXPANSION:
.PRECIOUS: build/eco%/flow/ibfb.gds

ECO_SOURCES = $(or $(ECO$*_RTL_DIR),$(ECO1_DIR))
ECO_SYNTH = $(or $(ECO$*_SYNTH),$(ECO1_NETLIST))
ECO_CHAINS := $(ECO1_FLOW)/eco1_patch.log
ECO_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/$(SRAM).lef
ECO_OWN_CHECKS = $(addprefix eco$*-,check-floorplan clock-figures power-corners compare-views \
	check-handoff-sdc equivalence xcheck scan-sim check-sites mask-runs) $(ECO$*_MORE_CHECKS)

build/eco%/checks:
	mkdir -p $@

build/eco%/signoff:
	mkdir -p $@

# GDS
build/eco%/flow/ibfb.gds: build/eco$$*/flow/eco$$*.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd routed=build/eco$*/flow/eco$*.def -rd out=$@ -rd lefs="$(ECO_LEFS)" \
		-rd layers=$(PLATFORM)/sg13g2.map \
		-rd gds="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds" \
		> build/eco$*/flow/gds.log 2>&1 || (tail -20 build/eco$*/flow/gds.log; exit 1)

eco%-gds: build/eco$$*/flow/ibfb.gds ;

# HAND-OFF VIEWS
# The release's rules, on the level's layout and into a folder of its own.
eco%-handoff: build/eco$$*/flow/ibfb.gds
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=build/eco$*/handoff \
		ROUTED_DEF=build/eco$*/flow/eco$*.def FLOW_GDS=$< VIEWS_STAGE=../eco$*/flow/eco$*

eco%-check-handoff-sdc:
	$(MAKE) --no-print-directory check-handoff-sdc HANDOFF_DIR=build/eco$*/handoff ROUTED_DEF=build/eco$*/flow/eco$*.def

# SIGN-OFF
signoff-eco%: build/eco$$*/flow/ibfb.gds $$(ECO_SYNTH) | build/eco$$*/signoff
	$(MAKE) --no-print-directory build/eco$*/handoff/ibfb_pins.txt HANDOFF_DIR=build/eco$*/handoff \
		ROUTED_DEF=build/eco$*/flow/eco$*.def
	signoff run signoff/ibfb_eco$*.toml $(SIGNOFF_FLAGS) --out build/eco$*/signoff/full \
		> build/eco$*/signoff/full.log 2>&1; echo $$? > build/eco$*/signoff/full.status
	@tail -3 build/eco$*/signoff/full.log
	@status=0; for check in $(ECO_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	test $$status -eq 0 && test "$$(cat build/eco$*/signoff/full.status)" -eq 0

# OWN CHECKS
# The release's scripts, given the level's netlists, layout and views.
eco%-check-floorplan: build/eco$$*/flow/eco$$*.odb
	python3 scripts/check_floorplan.py --flow $(FLOW_DIR) --def build/eco$*/flow/eco$*.def

eco%-clock-figures: eco$$*-handoff
	$(MAKE) --no-print-directory clock-figures HANDOFF_DIR=build/eco$*/handoff \
		ROUTED_DEF=build/eco$*/flow/eco$*.def CLOCK_FIGURES_DIR=build/eco$*/checks

eco%-compare-views: eco$$*-handoff
	VIEWS_DIR=build/eco$*/handoff ROUTED_DEF=build/eco$*/flow/eco$*.def CHECK_DIR=build/eco$*/checks/views \
		python3 scripts/compare_views.py

# The two corners run side by side.
eco%-power-corners: build/eco$$*/flow/ibfb.gds | build/eco$$*/signoff
	@for corner in $(POWER_CORNERS); do \
		python3 scripts/config_variant.py signoff/ibfb_eco$*.toml build/eco$*/signoff/power_$$corner.toml \
			power.corner=\"$$corner\" || exit 1; \
		(signoff run build/eco$*/signoff/power_$$corner.toml --only power,ir --out build/eco$*/signoff/power-$$corner \
			> build/eco$*/signoff/power-$$corner.log 2>&1; echo $$? > build/eco$*/signoff/power-$$corner.status) & \
	done; wait; status=0; for corner in $(POWER_CORNERS); do \
		echo "eco$*-power-corners: $$corner"; tail -2 build/eco$*/signoff/power-$$corner.log; \
		test "$$(cat build/eco$*/signoff/power-$$corner.status)" -eq 0 || status=1; \
	done; exit $$status

eco%-equivalence: $$(ECO_SYNTH) build/eco$$*/flow/eco$$*.odb
	RTL_ROOT=$(ECO_SOURCES) $(EQUIVALENCE) build/eco$*/checks/equivalence build/eco$*/flow/eco$*.v $(dir $(ECO_SYNTH))stages

eco%-xcheck: $$(ECO_SYNTH) build/eco$$*/flow/eco$$*.odb
	tools/simulate.sh build/eco$*/checks/xcheck/rtl $(ECO_SOURCES) ibfb_xcheck_tb "XCHECK PASS" $(ECO_SOURCES)/tb/ibfb_xcheck_tb.sv
	tools/simulate.sh build/eco$*/checks/xcheck/synth $(ECO_SYNTH) ibfb_xcheck_tb "XCHECK PASS" $(ECO_SOURCES)/tb/ibfb_xcheck_tb.sv
	tools/simulate.sh build/eco$*/checks/xcheck/final build/eco$*/flow/eco$*.v ibfb_xcheck_tb "XCHECK PASS" \
		$(ECO_SOURCES)/tb/ibfb_xcheck_tb.sv

# The chain lengths come from ECO 1's own count of each chain, which no
# later level changes.
eco%-scan-sim: build/eco$$*/flow/eco$$*.odb
	tools/scan_sim.sh build/eco$*/checks/scan build/eco$*/flow/eco$*.v $(ECO_CHAINS)

eco%-check-sites: build/eco$$*/flow/eco$$*.odb | build/eco$$*/checks
	SITES=$(FLOW_DIR)/place_sites.tsv DEF=build/eco$*/flow/eco$*.def timeout 600 openroad -no_splash -threads $(CHECK_THREADS) \
		-exit scripts/check_sites.tcl > build/eco$*/checks/check_sites.log 2>&1 \
		&& grep -q "^check_sites: PASS" build/eco$*/checks/check_sites.log; status=$$?; \
	grep "^check_sites:" build/eco$*/checks/check_sites.log || tail -5 build/eco$*/checks/check_sites.log; exit $$status

# MASK RUNS
# Sign-off's bench check takes twelve runs, which the release's runs fill, so
# it runs a level's extra bench only for coverage and mutants. These runs
# repeat them on the routed netlist, and at a level with new RTL also on the
# patched RTL and its synthesis.
ECO_MASK_RUNS := mask_single mask_clear mask_alternate mask_walk_one mask_walk_zero mask_commit_last \
	mask_resets mask_port_reset_sweep mask_relock
ECO_BENCH = $(ECO_SOURCES)/model/ibfb_model.sv $(ECO_SOURCES)/tb/ibfb_tb_pkg.sv $(ECO_SOURCES)/tb/ibfb_tb.sv
ECO1_MASK_DESIGNS := rtl:$(ECO1_DIR) synth:$(ECO1_NETLIST) final:$(ECO1_FLOW)/eco1.v

eco%-mask-runs: $$(ECO_SYNTH) build/eco$$*/flow/eco$$*.odb
	@status=0; for run in $(or $(ECO$*_MASK_RUNS),$(ECO_MASK_RUNS)); do \
		for design in $(or $(ECO$*_MASK_DESIGNS),final:build/eco$*/flow/eco$*.v); do \
			tools/simulate.sh build/eco$*/checks/mask/$${design%%:*}_$$run $${design#*:} ibfb_tb "BENCH PASS" \
				$(ECO_BENCH) +test=$$run +period_ns=6.944 || status=1; \
		done; \
	done; exit $$status

eco%-checks:
	@failed=""; for check in $(ECO_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco$*-checks: FAIL$$failed"; exit 1; fi; \
	echo "eco$*-checks: PASS $(ECO_OWN_CHECKS)"

# EXTRA DRC RULES
# The kit's extra rules, as drc-extra for release 1.0.
eco%-drc-extra: build/eco$$*/flow/ibfb.gds | build/eco$$*/signoff
	python3 scripts/config_variant.py signoff/ibfb_eco$*.toml build/eco$*/signoff/extra_rules.toml \
		decks.extra_rules=true patience=6
	signoff run build/eco$*/signoff/extra_rules.toml --only drc --out build/eco$*/signoff/drc-extra \
		> build/eco$*/signoff/drc-extra.log 2>&1; status=$$?; tail -4 build/eco$*/signoff/drc-extra.log; exit $$status
