# ECO 3: A METAL-ONLY CHANGE ON THE SPARE CELLS
# Release 1.3 is release 1.2's routed database with two functional changes
# made by rewiring spare cells and existing nets: a masked bunch keeps
# kick_valid low, and INFO reads REVISION 1 in bits 10:8. Its RTL, bench
# and model are release 1.1's copies with a second pair of patches, applied
# in order in a folder of their own. The patches lie in eco/eco3/, outside
# the pattern that builds release 1.1's copy.
ECO3_DIR := build/eco3
ECO3_FLOW := $(ECO3_DIR)/flow
ECO3_CONFIG := signoff/ibfb_eco3.toml
ECO3_PATCHES := eco/eco3/rtl.patch eco/eco3/bench.patch
ECO3_RTL := $(addprefix $(ECO3_DIR)/,$(RTL_FILES))
ECO3_NETLIST := $(ECO3_DIR)/synth/ibfb.v
ECO3_DEF := $(ECO3_FLOW)/eco3.def

.PHONY: eco3-sources eco3-synth eco3

$(ECO3_DIR) $(ECO3_FLOW):
	mkdir -p $@

# PATCHED SOURCES
# Release 1.1's patches first, then release 1.3's.
$(ECO3_DIR)/sources.inputs: FORCE | $(ECO3_DIR)
	@sha256sum $(ECO1_PATCHES) $(ECO3_PATCHES) $(ECO1_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3_DIR)/patched: $(ECO3_DIR)/sources.inputs
	rm -rf $(ECO3_DIR)/rtl $(ECO3_DIR)/tb $(ECO3_DIR)/model
	cp -r rtl tb model $(ECO3_DIR)/
	for patch in $(ECO1_PATCHES) $(ECO3_PATCHES); do patch -s -d $(ECO3_DIR) -p1 < $$patch || exit 1; done
	touch $@

eco3-sources: $(ECO3_DIR)/patched

# SYNTHESIS OF THE PATCHED RTL
# The reference of the equivalence checks; the layout is not resynthesized.
$(ECO3_NETLIST): $(ECO3_DIR)/patched tools/synth.tcl $(CONSTRAINTS)
	mkdir -p $(ECO3_DIR)/synth
	$(SYNTHESIS) tools/synth.tcl $(ECO3_DIR)/synth $(FUNC_SDC) $(ECO3_RTL) > $(ECO3_DIR)/synth/synth.log 2>&1 \
		|| (tail -20 $(ECO3_DIR)/synth/synth.log; exit 1)
	@grep -E "^cells|^area|^worst" $(ECO3_DIR)/synth/synth.log

eco3-synth: $(ECO3_NETLIST)

# REWIRING OF THE ROUTED DATABASE
ECO3_INPUTS := flow/eco3_metal.tcl flow/eco3_settings.tcl flow/eco_steps.tcl $(FLOW_SETTINGS) $(LAYOUT_ECO_OPTIONS) \
	$(ECO2_FLOW)/eco2.odb

$(ECO3_FLOW)/eco3.inputs: FORCE | $(ECO3_FLOW)
	@(sha256sum $(ECO3_INPUTS); echo "$(LAYOUT) $(LAYOUT_FLAGS)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3_FLOW)/eco3.inputs: $(ECO2_FLOW)/eco2.odb

$(ECO3_FLOW)/eco3.odb: $(ECO3_FLOW)/eco3.inputs
	$(LAYOUT) $(LAYOUT_FLAGS) -exit flow/eco3_metal.tcl > $(ECO3_FLOW)/eco3.log 2>&1 \
		|| (tail -20 $(ECO3_FLOW)/eco3.log; exit 1)
	@grep -E "^(eco3|eco3_spare|eco3_tie):" $(ECO3_FLOW)/eco3.log

eco3: $(ECO3_FLOW)/eco3.odb

# OWN CHECKS
# The level's RTL copy, synthesis and bench, the mask runs with the INFO and
# read-hold runs on the RTL, its synthesis and the routed netlist, the
# unused spares, and the mask layers against release 1.2.
ECO3_RTL_DIR := $(ECO3_DIR)
ECO3_SYNTH := $(ECO3_NETLIST)
ECO3_MASK_RUNS := $(ECO_MASK_RUNS) info_revision read_hold
ECO3_MASK_DESIGNS := rtl:$(ECO3_DIR) synth:$(ECO3_NETLIST) final:$(ECO3_FLOW)/eco3.v
ECO3_MORE_CHECKS := eco3-check-spares eco3-mask-layers eco3-endpoints

.PHONY: eco3-check-spares eco3-mask-layers eco3-endpoints ci-eco3 ci-eco3-bench

eco3-check-spares: $(ECO3_FLOW)/eco3.odb
	python3 scripts/check_spares.py --used --start $(ECO1_DEF) --def $(ECO3_DEF) --lef $(ECO_LEFS)

# MASK LAYERS
# The GDS layers that release 1.3 changes against release 1.2, by an XOR of
# the two files. It fails when any layer below Metal1 differs.
eco3-mask-layers: $(ECO2_FLOW)/ibfb.gds $(ECO3_FLOW)/ibfb.gds | $(ECO3_DIR)/checks
	python3 scripts/mask_layers.py --before $(ECO2_FLOW)/ibfb.gds --after $(ECO3_FLOW)/ibfb.gds \
		--report $(ECO3_DIR)/checks/mask_layers.txt > $(ECO3_DIR)/checks/mask_layers.log 2>&1; status=$$?; \
	tail -1 $(ECO3_DIR)/checks/mask_layers.log; exit $$status

# CHANGED ENDPOINTS
# Setup at the slow corner and hold at the fast one, into the two changed
# registers and through every changed net, on sign-off's own parasitics of
# release 1.2 and of release 1.3. Each corner runs in a session of its own.
ECO3_ENDPOINTS := u_inverse.kick_valid u_regport.core_read_data[8]
ECO3_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C

eco3-endpoints: $(ECO3_FLOW)/eco3.odb | $(ECO3_DIR)/checks
	@status=0; for level in eco2 eco3; do for corner in $(ECO3_CORNERS); do \
		log=$(ECO3_DIR)/checks/endpoints_$${level}_$${corner%%:*}.log; \
		CORNER=$${corner%%:*} DEF=build/$$level/flow/$$level.def SPEF=build/$$level/signoff/full/parasitics/$${corner#*:}.spef \
			NETS=$(ECO3_FLOW)/reports/eco3_nets.txt REGISTERS="$(ECO3_ENDPOINTS)" \
			timeout 600 openroad -no_splash -threads 4 -exit scripts/endpoint_slack.tcl > $$log 2>&1 \
			&& grep -q "^endpoint_slack: PASS" $$log || status=1; \
		echo "$$level $${corner%%:*}:"; grep "^endpoint_slack:" $$log || tail -5 $$log; \
	done; done; exit $$status

# CONTINUOUS INTEGRATION
ci-eco3: $(ECO3_DIR)/patched | $(ECO3_DIR)/signoff
	signoff run $(ECO3_CONFIG) --only lock,design --out $(ECO3_DIR)/signoff/ci \
		> $(ECO3_DIR)/signoff/ci.log 2>&1; status=$$?; tail -4 $(ECO3_DIR)/signoff/ci.log; exit $$status

ci-eco3-bench: $(ECO3_DIR)/patched | $(ECO3_DIR)/signoff
	signoff run $(ECO3_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO3_DIR)/signoff/ci-bench \
		> $(ECO3_DIR)/signoff/ci-bench.log 2>&1; status=$$?; tail -4 $(ECO3_DIR)/signoff/ci-bench.log; exit $$status

# PICTURE
# The used spares, as the ECO's log names them, are drawn in black over the
# units.
doc/layout_eco3.png: $(ECO3_FLOW)/eco3.odb flow/picture.py | $(PICTURE_DIR)
	used=$$(sed -n 's/^eco3_spare: \([^ ]*\) .*/\1/p' $(ECO3_FLOW)/eco3.log | sort -u | paste -sd'|' -); \
	test -n "$$used" && klayout -zz -r flow/picture.py -rd routed=$(ECO3_DEF) -rd out=$@ -rd width=2400 \
		-rd added="^($$used)$$" -rd added_label="spares used by the ECO" -rd lefs="$(ECO_LEFS)" \
		> $(PICTURE_DIR)/layout_eco3.log 2>&1 || (tail -20 $(PICTURE_DIR)/layout_eco3.log; exit 1)
	@grep "^picture:" $(PICTURE_DIR)/layout_eco3.log
