# RELEASE 4.1: POWER RECOVERY AT 144 MHZ
# Release 1.3's function at five modes with the base-layer field and the
# level's clock gates, timed at 6.944 ns and synthesized and laid out from
# scratch on an outline of its own (release 4.0, REVISION 0), then rewired
# in metal (REVISION 1). Release 4.0's RTL, bench and model are release
# 3.0's copies (release 1.0's with release 1.1's and 1.3's patches and the
# bench patches of releases 2.0 and 3.0) with the level's own patches after
# them; the current copy adds the metal revision's patches.
LP_DIR := build/lp
LP_SYNTH := $(LP_DIR)/synth
LP_CONFIG := signoff/ibfb_lp.toml
LP_PATCHES := $(ECO1_PATCHES) $(ECO3_PATCHES) m4/bench.patch f160/rtl.patch f160/bench.patch lp/info.patch lp/rtl.patch \
	lp/bench.patch
LP_RELEASE_DIR := $(LP_DIR)/release
LP_RTL := $(addprefix $(LP_RELEASE_DIR)/,$(RTL_FILES))
LP_NETLIST := $(LP_SYNTH)/ibfb.v
LP_REFERENCE := $(LP_DIR)/reference/ibfb.v

.PHONY: lp-sources lp-synth

$(LP_DIR) $(LP_SYNTH) $(LP_DIR)/signoff $(LP_DIR)/checks:
	mkdir -p $@

# PATCHED SOURCES
$(eval $(call patched_copy,$(LP_RELEASE_DIR),$(LP_PATCHES)))
$(eval $(call patched_copy,$(LP_DIR),$(LP_PATCHES) $(RESET_COPY_PATCHES) lp/revision.patch))

lp-sources: $(LP_DIR)/patched

# SYNTHESIS
# Release 4.0's, which the layout was built from, with release 1.0's
# constraints at 6.944 ns. Rerun only when the patched RTL's content
# changes.
$(LP_SYNTH)/synth.inputs: $(LP_RELEASE_DIR)/patched FORCE | $(LP_SYNTH)
	@sha256sum tools/synth.tcl $(CONSTRAINTS) $(LP_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_NETLIST): $(LP_SYNTH)/synth.inputs
	$(SYNTHESIS) tools/synth.tcl $(LP_SYNTH) $(FUNC_SDC) $(LP_RTL) > $(LP_SYNTH)/synth.log 2>&1 \
		|| (tail -20 $(LP_SYNTH)/synth.log; exit 1)
	@grep -E "^cells|^area|^worst" $(LP_SYNTH)/synth.log

lp-synth: $(LP_NETLIST)

# The current copy's, the reference of the checks.
$(eval $(call reference_synthesis,$(LP_DIR),$(LP_REFERENCE),$(FUNC_SDC)))

# RTL FREEZE
# The synthesized netlist against the level's patched RTL, with the scan
# controls held at 0.
.PHONY: lp-equivalence-synth lp-freeze

lp-equivalence-synth: $(LP_NETLIST) | $(LP_DIR)/checks
	RTL_ROOT=$(LP_RELEASE_DIR) $(EQUIVALENCE) $(LP_DIR)/checks/equivalence-synth $(LP_NETLIST) $(LP_SYNTH)/stages

# The bench, coverage and mutants of the level, in a folder of their own.
lp-freeze: $(LP_DIR)/patched | $(LP_DIR)/signoff
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out $(LP_DIR)/signoff/freeze \
		> $(LP_DIR)/signoff/freeze.log 2>&1; status=$$?; tail -4 $(LP_DIR)/signoff/freeze.log; exit $$status

# CONTINUOUS INTEGRATION
# The level's lock, design and bench, the early check on its synthesized
# netlist, and every run of its bench on the RTL in the simulator, since
# sign-off's bench check takes the twelve runs of the design file alone and
# the framing runs stand among the extra runs.
CI_STEPS += ci-lp ci-lp-early ci-lp-runs

.PHONY: ci-lp ci-lp-early ci-lp-runs

ci-lp-runs:
	$(MAKE) --no-print-directory lp-bench-runs DESIGN=$(LP_DIR)

ci-lp: $(LP_DIR)/patched | $(LP_DIR)/signoff
	signoff run $(LP_CONFIG) --only lock,design,bench --out $(LP_DIR)/signoff/ci \
		> $(LP_DIR)/signoff/ci.log 2>&1; status=$$?; tail -4 $(LP_DIR)/signoff/ci.log; exit $$status

ci-lp-early: $(LP_REFERENCE) | $(LP_DIR)/signoff
	signoff run $(LP_CONFIG) --early $(LP_REFERENCE) --out $(LP_DIR)/signoff/ci-early \
		> $(LP_DIR)/signoff/ci-early.log 2>&1; status=$$?; tail -4 $(LP_DIR)/signoff/ci-early.log; exit $$status

# LAYOUT
# The released stage scripts through flow/level_stage.tcl with the level's
# settings, on its own netlist and into its own folder (level_flow, from
# release 3.0's rules).
LP_FLOW := $(LP_DIR)/flow
LP_SETTINGS := flow/lp_settings.tcl
LP_BANK_ROWS = $(shell sed -n 's/^set bank_register_rows \([0-9]*\).*/\1/p' $(LP_SETTINGS))
LP_CHECKS := $(LP_FLOW)/checks
LP_ECO_SIGNOFF := $(LP_DIR)/signoff-final
LP_DEF := $(LP_FLOW)/metal.def

$(eval $(call level_flow,$(LP_FLOW),$(LP_SETTINGS),$(LP_NETLIST) $(CONSTRAINTS) \
	flow/bank_registers.tcl flow/m4_spares.tcl flow/spares.tcl $(LAYOUT_M4_OPTIONS),$(LP_ECO_SIGNOFF)))

$(LP_FLOW)/floorplan.inputs: $(LP_NETLIST)

.PHONY: lp-floorplan lp-place lp-clock-tree lp-global-route lp-check-floorplan lp-check-sites lp-check-spares

lp-floorplan: $(LP_FLOW)/place_sites.odb

lp-place: $(LP_FLOW)/global_place.odb

lp-clock-tree: $(LP_FLOW)/clock_tree.odb

lp-global-route: $(LP_FLOW)/global_route.odb

# PLACEMENT CHECKS
# Floorplan, sites and spares as at release 3.0: of the detailed placement,
# and of the routed layout once it exists. The spares were placed in the
# flow, so the layout is its own start.
$(LP_CHECKS): | $(LP_FLOW)
	mkdir -p $@

lp-check-floorplan: $(LP_FLOW)/detail_place.odb
	python3 scripts/check_floorplan.py --flow $(LP_FLOW) --level-settings $(LP_SETTINGS)
	@if [ -f $(LP_DEF) ]; then \
		python3 scripts/check_floorplan.py --flow $(LP_FLOW) --def $(LP_DEF) --level-settings $(LP_SETTINGS); \
	else echo "lp-check-floorplan: $(LP_DEF) is not written yet, so only the placement was checked"; fi

lp-check-sites: $(LP_FLOW)/detail_place.odb | $(LP_CHECKS)
	@status=0; \
	for def in $(LP_FLOW)/detail_place.def $(wildcard $(LP_DEF)); do \
		log=$(LP_CHECKS)/check_sites_$$(basename $$def .def).log; \
		echo "BANK_ROWS=$(LP_BANK_ROWS) SITES=$(LP_FLOW)/place_sites.tsv DEF=$$def openroad -exit scripts/check_sites.tcl"; \
		BANK_ROWS=$(LP_BANK_ROWS) SITES=$(LP_FLOW)/place_sites.tsv DEF=$$def \
			timeout 600 openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/check_sites.tcl > $$log 2>&1 \
			&& grep -q "^check_sites: PASS" $$log || status=1; \
		grep "^check_sites:" $$log || tail -5 $$log; \
	done; \
	exit $$status

lp-check-spares: $(LP_FLOW)/detail_place.odb
	@status=0; \
	for def in $(LP_FLOW)/detail_place.def $(wildcard $(LP_DEF)); do \
		echo "python3 scripts/check_spares.py --used --start $$def --def $$def"; \
		python3 scripts/check_spares.py --used --start $$def --def $$def --lef $(ECO_LEFS) || status=1; \
	done; \
	exit $$status

# Each bank-register check fails on a bad copy of the placed layout, as at
# release 3.0.
.PHONY: lp-checks-seen-failing

lp-checks-seen-failing: $(LP_FLOW)/detail_place.odb | $(LP_CHECKS)
	$(call checks_seen_failing,$(LP_CHECKS),$(LP_FLOW),$(LP_SETTINGS),$(LP_BANK_ROWS),lp-checks-seen-failing)

# Endpoint slack by unit and path class at global placement and after the
# clock tree, on placement parasitics.
.PHONY: lp-place-slack

lp-place-slack: $(LP_FLOW)/clock_tree.odb
	$(call slack_by_unit,$(LP_FLOW),$(LP_SETTINGS))

# BASELINE WITHOUT THE NEW GATES
# The level's sources without its gates (lp/rtl.patch), synthesized and laid
# out through global route with the level's settings, for the estimate of
# each gate's saving.
LP_BASE_DIR := build/lp-base
LP_BASE_PATCHES := $(filter-out lp/rtl.patch,$(LP_PATCHES))
LP_BASE_RTL := $(addprefix $(LP_BASE_DIR)/,$(RTL_FILES))
LP_BASE_NETLIST := $(LP_BASE_DIR)/synth/ibfb.v
LP_BASE_FLOW := $(LP_BASE_DIR)/flow

$(LP_BASE_DIR) $(LP_BASE_DIR)/synth:
	mkdir -p $@

$(LP_BASE_DIR)/sources.inputs: FORCE | $(LP_BASE_DIR)
	@sha256sum $(LP_BASE_PATCHES) $(ECO1_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_BASE_DIR)/patched: $(LP_BASE_DIR)/sources.inputs
	rm -rf $(LP_BASE_DIR)/rtl $(LP_BASE_DIR)/tb $(LP_BASE_DIR)/model
	cp -r rtl tb model $(LP_BASE_DIR)/
	for patch in $(LP_BASE_PATCHES); do patch -s -d $(LP_BASE_DIR) -p1 < $$patch || exit 1; done
	touch $@

$(LP_BASE_DIR)/synth/synth.inputs: $(LP_BASE_DIR)/patched FORCE | $(LP_BASE_DIR)/synth
	@sha256sum tools/synth.tcl $(CONSTRAINTS) $(LP_BASE_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_BASE_NETLIST): $(LP_BASE_DIR)/synth/synth.inputs
	$(SYNTHESIS) tools/synth.tcl $(LP_BASE_DIR)/synth $(FUNC_SDC) $(LP_BASE_RTL) > $(LP_BASE_DIR)/synth/synth.log 2>&1 \
		|| (tail -20 $(LP_BASE_DIR)/synth/synth.log; exit 1)
	@grep -E "^cells|^area|^worst" $(LP_BASE_DIR)/synth/synth.log

$(eval $(call level_flow,$(LP_BASE_FLOW),flow/lp_base_settings.tcl,$(LP_BASE_NETLIST) $(CONSTRAINTS) $(LP_SETTINGS) \
	flow/bank_registers.tcl flow/m4_spares.tcl flow/spares.tcl $(LAYOUT_M4_OPTIONS),$(LP_BASE_DIR)/signoff-final))

$(LP_BASE_FLOW)/floorplan.inputs: $(LP_BASE_NETLIST)

.PHONY: lp-base

lp-base: $(LP_BASE_FLOW)/global_route.odb

# HOLD BUFFERS BY BANK
# At the clock tree and global route, of the level and of release 1.0, and
# of the level after its ECO once it exists.
.PHONY: lp-hold-by-bank

lp-hold-by-bank: $(LP_FLOW)/global_route.odb | $(LP_CHECKS)
	@for def in build/flow/clock_tree.def build/flow/global_route.def $(LP_FLOW)/clock_tree.def \
		$(LP_FLOW)/global_route.def $(wildcard $(LP_DEF)); do \
		echo "DEF=$$def openroad -exit scripts/hold_by_bank.tcl"; \
		DEF=$$def timeout 600 openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/hold_by_bank.tcl \
			> $(LP_CHECKS)/hold_by_bank.log 2>&1 || { tail -3 $(LP_CHECKS)/hold_by_bank.log; exit 1; }; \
		grep "^hold_by_bank:" $(LP_CHECKS)/hold_by_bank.log; \
	done

# TREES BELOW THE GATES
# Each clock gate's registers, its distance from their centre and the
# buffers of its tree, after the clock tree.
.PHONY: lp-gate-trees

lp-gate-trees: $(LP_FLOW)/clock_tree.odb | $(LP_CHECKS)
	DEF=$(LP_FLOW)/clock_tree.def timeout 600 openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/gate_trees.tcl \
		> $(LP_CHECKS)/gate_trees.log 2>&1 || { tail -3 $(LP_CHECKS)/gate_trees.log; exit 1; }
	@grep "^gate_trees:" $(LP_CHECKS)/gate_trees.log | grep -v "gen_entry"

# PICTURE
# The routed level by unit, with the spare clusters in black.
doc/layout_lp.png: $(LP_FLOW)/metal.odb flow/picture.py | $(PICTURE_DIR)
	klayout -zz -r flow/picture.py -rd routed=$(LP_DEF) -rd out=$@ -rd width=2400 \
		-rd added='^spare_' -rd added_label='spare clusters' -rd lefs="$(ECO_LEFS)" \
		> $(PICTURE_DIR)/layout_lp.log 2>&1 || (tail -20 $(PICTURE_DIR)/layout_lp.log; exit 1)
	@grep "^picture:" $(PICTURE_DIR)/layout_lp.log

# The two gated reg_clk trees that the metal stage drives through spare
# buffers: clock gates, first inverters, spare buffers and the buffers fed
# over Metal5, with the wires of the four nets between them.
LP_CLOCK_NET_CELLS := ^(spare_1_[23]_buf_4_0|clkbuf_0__0019[49]_|clkbuf_2_0__f__0019[49]_|u_coeffs\.gen_entry\[[27]\]\.u_gate\.u_cell)$$

doc/layout_lp_clock.png: $(LP_FLOW)/metal.odb flow/picture_nets.py | $(PICTURE_DIR)
	klayout -zz -r flow/picture_nets.py -rd routed=$(LP_DEF) -rd out=$@ -rd width=1600 -rd window="220 190 490 310" \
		-rd nets="clknet_0__00194_ clknet_0__00199_ metal_clock_0 metal_clock_1" -rd cells='$(LP_CLOCK_NET_CELLS)' \
		-rd caption="gates, inverters, spare buffers, buf_16" -rd lefs="$(ECO_LEFS)" \
		> $(PICTURE_DIR)/layout_lp_clock.log 2>&1 || (tail -20 $(PICTURE_DIR)/layout_lp_clock.log; exit 1)
	@grep "^picture_nets:" $(PICTURE_DIR)/layout_lp_clock.log
