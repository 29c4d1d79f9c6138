# RELEASE 4.0: POWER RECOVERY AT 144 MHZ
# Release 1.3's function at five modes with REVISION 0, the base-layer field
# and the level's clock gates, timed at 6.944 ns and synthesized and laid
# out from scratch on an outline of its own. Its RTL, bench and model are
# release 3.0's copies (release 1.0's with release 1.1's and 1.3's patches
# and the bench patches of releases 2.0 and 3.0) with the level's own
# patches after them, in a folder of their own.
LP_DIR := build/lp
LP_SYNTH := $(LP_DIR)/synth
LP_CONFIG := signoff/ibfb_lp.toml
LP_PATCHES := $(ECO1_PATCHES) $(ECO3_PATCHES) m4/bench.patch f160/rtl.patch f160/bench.patch lp/rtl.patch lp/bench.patch
LP_RTL := $(addprefix $(LP_DIR)/,$(RTL_FILES))
LP_NETLIST := $(LP_SYNTH)/ibfb.v

.PHONY: lp-sources lp-synth

$(LP_DIR) $(LP_SYNTH) $(LP_DIR)/signoff $(LP_DIR)/checks:
	mkdir -p $@

# PATCHED SOURCES
$(LP_DIR)/sources.inputs: FORCE | $(LP_DIR)
	@sha256sum $(LP_PATCHES) $(ECO1_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_DIR)/patched: $(LP_DIR)/sources.inputs
	rm -rf $(LP_DIR)/rtl $(LP_DIR)/tb $(LP_DIR)/model
	cp -r rtl tb model $(LP_DIR)/
	for patch in $(LP_PATCHES); do patch -s -d $(LP_DIR) -p1 < $$patch || exit 1; done
	touch $@

lp-sources: $(LP_DIR)/patched

# SYNTHESIS
# Release 1.0's constraints at 6.944 ns. Rerun only when the patched RTL's
# content changes.
$(LP_SYNTH)/synth.inputs: $(LP_DIR)/patched FORCE | $(LP_SYNTH)
	@sha256sum tools/synth.tcl $(CONSTRAINTS) $(LP_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_NETLIST): $(LP_SYNTH)/synth.inputs
	$(SYNTHESIS) tools/synth.tcl $(LP_SYNTH) $(FUNC_SDC) $(LP_RTL) > $(LP_SYNTH)/synth.log 2>&1 \
		|| (tail -20 $(LP_SYNTH)/synth.log; exit 1)
	@grep -E "^cells|^area|^worst" $(LP_SYNTH)/synth.log

lp-synth: $(LP_NETLIST)

# RTL FREEZE
# The synthesized netlist against the level's patched RTL, with the scan
# controls held at 0.
.PHONY: lp-equivalence-synth lp-freeze

lp-equivalence-synth: $(LP_NETLIST) | $(LP_DIR)/checks
	RTL_ROOT=$(LP_DIR) $(EQUIVALENCE) $(LP_DIR)/checks/equivalence-synth $(LP_NETLIST) $(LP_SYNTH)/stages

# The bench, coverage and mutants of the level, in a folder of their own.
lp-freeze: $(LP_DIR)/patched | $(LP_DIR)/signoff
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out $(LP_DIR)/signoff/freeze \
		> $(LP_DIR)/signoff/freeze.log 2>&1; status=$$?; tail -4 $(LP_DIR)/signoff/freeze.log; exit $$status

# CONTINUOUS INTEGRATION
# The level's lock, design and bench, and the early check on its
# synthesized netlist.
.PHONY: ci-lp ci-lp-early

ci-lp: $(LP_DIR)/patched | $(LP_DIR)/signoff
	signoff run $(LP_CONFIG) --only lock,design,bench --out $(LP_DIR)/signoff/ci \
		> $(LP_DIR)/signoff/ci.log 2>&1; status=$$?; tail -4 $(LP_DIR)/signoff/ci.log; exit $$status

ci-lp-early: $(LP_NETLIST) | $(LP_DIR)/signoff
	signoff run $(LP_CONFIG) --early $(LP_NETLIST) --out $(LP_DIR)/signoff/ci-early \
		> $(LP_DIR)/signoff/ci-early.log 2>&1; status=$$?; tail -4 $(LP_DIR)/signoff/ci-early.log; exit $$status
