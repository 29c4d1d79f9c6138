# METAL REVISIONS OF LEVELS LAID OUT FROM SCRATCH
# Releases 2.1, 3.1 and 4.1 are the routed databases of releases 2.0, 3.0
# and 4.0 rewired in metal by flow/metal.tcl: the port's copy of the core
# reset and INFO's REVISION 1, on spare cells. A level keeps two copies of
# its sources: the release's, whose synthesis the layout was built from,
# and the current one with the metal revision's patches, which the checks
# and sign-off read, with a synthesis of its own as their reference.
RESET_COPY_PATCHES := eco/reset_copy/rtl.patch eco/reset_copy/bench.patch
METAL_INPUTS := flow/metal.tcl flow/metal_edit.tcl flow/eco_steps.tcl flow/clock_slew.tcl flow/clock_slew_nets.tcl \
	$(FLOW_SETTINGS) $(LAYOUT_ECO_OPTIONS)

# A patched copy of the RTL, bench and model. Folder, patches in order
define patched_copy
$(1)/sources.inputs: FORCE
	@mkdir -p $(1)
	@sha256sum $(2) $(ECO1_SOURCES) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/patched: $(1)/sources.inputs
	rm -rf $(1)/rtl $(1)/tb $(1)/model
	cp -r rtl tb model $(1)/
	for patch in $(2); do patch -s -d $(1) -p1 < $$$$patch || exit 1; done
	touch $$@
endef

# The reference synthesis of a patched copy. Copy, netlist, SDC
define reference_synthesis
$(2): $(1)/patched tools/synth.tcl $(CONSTRAINTS) $(3)
	mkdir -p $(dir $(2))
	$(SYNTHESIS) tools/synth.tcl $(dir $(2)) $(3) $(addprefix $(1)/,$(RTL_FILES)) > $(dir $(2))synth.log 2>&1 \
		|| (tail -20 $(dir $(2))synth.log; exit 1)
	@grep -E "^cells|^area|^worst" $(dir $(2))synth.log
endef

# The clock nets of a routed database over the clock-path transition, for
# the metal stage (flow/clock_slew_nets.tcl). Database without extension,
# list
define clock_slew_nets
	CLOCK_SLEW_START=$(1) CLOCK_SLEW_OUT=$(2) openroad -no_splash -threads 8 -exit flow/clock_slew_nets.tcl \
		> $(basename $(2)).log 2>&1 || (tail -20 $(basename $(2)).log; exit 1)
	@grep "^clock_slew_nets:" $(basename $(2)).log
endef

# The metal stage after a level's timing ECO. Flow folder, level settings,
# revision edit (flow/metal.tcl)
define metal_stage
$(1)/metal.inputs: FORCE | $(1)
	@(sha256sum $(METAL_INPUTS) $(2) $(1)/eco.odb; echo "$(LAYOUT) $(LAYOUT_FLAGS)") > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/metal.inputs: $(1)/eco.odb

$(1)/metal.odb: $(1)/metal.inputs
	$$(call clock_slew_nets,$(1)/eco,$(1)/metal_clock_nets.tsv)
	LEVEL_SETTINGS=$(2) METAL_START=$(1)/eco METAL_OUT=$(1)/metal METAL_REVISION="$(3)" \
		METAL_CLOCK_NETS=$(1)/metal_clock_nets.tsv \
		$(LAYOUT) $(LAYOUT_FLAGS) -exit flow/metal.tcl > $(1)/metal.log 2>&1 \
		|| (tail -20 $(1)/metal.log; exit 1)
	@grep -E "^(metal|metal_clock|metal_spare|metal_tie):" $(1)/metal.log

$(1)/metal.def $(1)/metal.v: $(1)/metal.odb
endef
