# ECO 4: THE PORT'S COPY OF THE CORE RESET, IN METAL
# Release 1.4 is release 1.3's routed database rewired in metal and vias:
# the second stage of the port's copy of the core reset is cleared by the
# port's own reset, so that the copy changes only on reg_clk edges, and INFO
# reads REVISION 2, release 1.3's decode moved from bit 8 to bit 9. No cell
# is added. Its RTL, bench and model are release 1.3's copies with the
# reset copy's patches and the level's own, in a folder of their own.
ECO4_DIR := build/eco4
ECO4_FLOW := $(ECO4_DIR)/flow
ECO4_CONFIG := signoff/ibfb_eco4.toml
ECO4_PATCHES := $(RESET_COPY_PATCHES) eco/eco4/rtl.patch eco/eco4/bench.patch
ECO4_RTL := $(addprefix $(ECO4_DIR)/,$(RTL_FILES))
ECO4_NETLIST := $(ECO4_DIR)/synth/ibfb.v
ECO4_DEF := $(ECO4_FLOW)/eco4.def

.PHONY: eco4-sources eco4-synth eco4

$(ECO4_DIR) $(ECO4_FLOW):
	mkdir -p $@

# PATCHED SOURCES
# Release 1.1's patches, release 1.3's, then release 1.4's.
$(ECO4_DIR)/sources.inputs: FORCE | $(ECO4_DIR)
	@sha256sum $(ECO1_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO1_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO4_DIR)/patched: $(ECO4_DIR)/sources.inputs
	rm -rf $(ECO4_DIR)/rtl $(ECO4_DIR)/tb $(ECO4_DIR)/model
	cp -r rtl tb model $(ECO4_DIR)/
	for patch in $(ECO1_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES); do patch -s -d $(ECO4_DIR) -p1 < $$patch || exit 1; done
	touch $@

eco4-sources: $(ECO4_DIR)/patched

# SYNTHESIS OF THE PATCHED RTL
# The reference of the equivalence checks; the layout is not resynthesized.
$(ECO4_NETLIST): $(ECO4_DIR)/patched tools/synth.tcl $(CONSTRAINTS)
	mkdir -p $(ECO4_DIR)/synth
	$(SYNTHESIS) tools/synth.tcl $(ECO4_DIR)/synth $(FUNC_SDC) $(ECO4_RTL) > $(ECO4_DIR)/synth/synth.log 2>&1 \
		|| (tail -20 $(ECO4_DIR)/synth/synth.log; exit 1)
	@grep -E "^cells|^area|^worst" $(ECO4_DIR)/synth/synth.log

eco4-synth: $(ECO4_NETLIST)

# REWIRING OF THE ROUTED DATABASE
ECO4_INPUTS := $(METAL_INPUTS) $(ECO3_FLOW)/eco3.odb

$(ECO4_FLOW)/eco4.inputs: FORCE | $(ECO4_FLOW)
	@(sha256sum $(ECO4_INPUTS); echo "$(LAYOUT) $(LAYOUT_FLAGS)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO4_FLOW)/eco4.inputs: $(ECO3_FLOW)/eco3.odb

$(ECO4_FLOW)/eco4.odb: $(ECO4_FLOW)/eco4.inputs
	$(call clock_slew_nets,$(ECO3_FLOW)/eco3,$(ECO4_FLOW)/eco4_clock_nets.tsv)
	METAL_START=$(ECO3_FLOW)/eco3 METAL_OUT=$(ECO4_FLOW)/eco4 METAL_REVISION="move 8 9" \
		METAL_CLOCK_NETS=$(ECO4_FLOW)/eco4_clock_nets.tsv \
		$(LAYOUT) $(LAYOUT_FLAGS) -exit flow/metal.tcl > $(ECO4_FLOW)/eco4.log 2>&1 \
		|| (tail -20 $(ECO4_FLOW)/eco4.log; exit 1)
	@grep -E "^(eco4|metal|metal_clock|metal_spare|metal_tie):" $(ECO4_FLOW)/eco4.log

eco4: $(ECO4_FLOW)/eco4.odb

# OWN CHECKS
# The level's RTL copy, synthesis and bench, the mask runs with the INFO and
# read-hold runs on the RTL, its synthesis and the routed netlist, the
# spares, and the mask layers against release 1.3.
ECO4_RTL_DIR := $(ECO4_DIR)
ECO4_SYNTH := $(ECO4_NETLIST)
ECO4_MASK_RUNS := $(ECO_MASK_RUNS) info_revision read_hold core_reset
ECO4_MASK_DESIGNS := rtl:$(ECO4_DIR) synth:$(ECO4_NETLIST) final:$(ECO4_FLOW)/eco4.v
ECO4_MORE_CHECKS := eco4-check-spares eco4-mask-layers eco4-reset-window reset-window-before

.PHONY: eco4-check-spares eco4-mask-layers ci-eco4 ci-eco4-bench

eco4-check-spares: $(ECO4_FLOW)/eco4.odb
	python3 scripts/check_spares.py --used --start $(ECO1_DEF) --def $(ECO4_DEF) --lef $(ECO_LEFS)

# MASK LAYERS
# The GDS layers that release 1.4 changes against release 1.3. It fails
# when any layer below Metal1 differs.
eco4-mask-layers: $(ECO3_FLOW)/ibfb.gds $(ECO4_FLOW)/ibfb.gds | $(ECO4_DIR)/checks
	python3 scripts/mask_layers.py --before $(ECO3_FLOW)/ibfb.gds --after $(ECO4_FLOW)/ibfb.gds \
		--report $(ECO4_DIR)/checks/mask_layers.txt > $(ECO4_DIR)/checks/mask_layers.log 2>&1; status=$$?; \
	tail -1 $(ECO4_DIR)/checks/mask_layers.log; exit $$status

# CONTINUOUS INTEGRATION
ci-eco4: $(ECO4_DIR)/patched | $(ECO4_DIR)/signoff
	signoff run $(ECO4_CONFIG) --only lock,design --out $(ECO4_DIR)/signoff/ci \
		> $(ECO4_DIR)/signoff/ci.log 2>&1; status=$$?; tail -4 $(ECO4_DIR)/signoff/ci.log; exit $$status

ci-eco4-bench: $(ECO4_DIR)/patched | $(ECO4_DIR)/signoff
	signoff run $(ECO4_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO4_DIR)/signoff/ci-bench \
		> $(ECO4_DIR)/signoff/ci-bench.log 2>&1; status=$$?; tail -4 $(ECO4_DIR)/signoff/ci-bench.log; exit $$status
