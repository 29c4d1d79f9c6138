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
ECO1_SIGNOFF := $(ECO1_DIR)/signoff
ECO1_TIMING := $(ECO1_DIR)/signoff-patch
export ECO1_PARASITICS := $(ECO1_TIMING)/parasitics

.PHONY: eco1-sources eco1-synth eco1-patch eco1 ci-eco1 ci-eco1-bench

$(ECO1_DIR) $(ECO1_FLOW):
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

# CONTINUOUS INTEGRATION
# CI runs the bench of the newest RTL only, so release 1.1's bench stays a
# target of its own.
ci-eco1: $(ECO1_DIR)/patched | $(ECO1_SIGNOFF)
	signoff run $(ECO1_CONFIG) --only lock,design --out $(ECO1_SIGNOFF)/ci \
		> $(ECO1_SIGNOFF)/ci.log 2>&1; status=$$?; tail -4 $(ECO1_SIGNOFF)/ci.log; exit $$status

ci-eco1-bench: $(ECO1_DIR)/patched | $(ECO1_SIGNOFF)
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO1_SIGNOFF)/ci-bench \
		> $(ECO1_SIGNOFF)/ci-bench.log 2>&1; status=$$?; tail -4 $(ECO1_SIGNOFF)/ci-bench.log; exit $$status

# PICTURE
# The patch's own cells are drawn in black over the units.
ECO1_ADDED := ^(eco1_|u_coeffs\.shadow_block|u_coeffs\.active_block|u_inverse\.kick_blocked)

doc/layout_eco1.png: $(ECO1_DEF) flow/picture.py | $(PICTURE_DIR)
	klayout -zz -r flow/picture.py -rd routed=$< -rd out=$@ -rd width=2400 -rd added='$(ECO1_ADDED)' \
		-rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/$(SRAM).lef" \
		> $(PICTURE_DIR)/layout_eco1.log 2>&1 || (tail -20 $(PICTURE_DIR)/layout_eco1.log; exit 1)
	@grep "^picture:" $(PICTURE_DIR)/layout_eco1.log
