# RESET ACROSS THE ACKNOWLEDGING EDGE
# <level>-reset-window simulates a level's routed netlist with the delays of
# its layout and the cells' timing checks, while rst_n falls in steps across
# the reg_clk edge at which the register port acknowledges a read
# (tb/ibfb_reset_window_tb.sv). The parasitics come from the hand-off rule,
# run into a folder of the layout's own, so that pointing a level at another
# layout never mixes their files. Include this file after f160/f160.mk.
.PHONY: eco3-reset-window eco4-reset-window m4-reset-window f160-reset-window lp-reset-window

WINDOW_CORNER ?= slow
WINDOW_FLAGS ?=                    # more plusargs of the bench, such as +fine_step_ps=10
WINDOW_LEVELS := eco3 eco4 m4 f160 lp

# Routed netlist and DEF of each level, without their suffix: the current
# release's, and release 1.3's for eco3
WINDOW_LAYOUT_eco3 ?= build/eco3/flow/eco3
WINDOW_LAYOUT_eco4 ?= build/eco4/flow/eco4
WINDOW_LAYOUT_m4 ?= build/m4/flow/metal
WINDOW_LAYOUT_f160 ?= build/f160/flow/metal
WINDOW_LAYOUT_lp ?= build/lp/flow/metal

# INFO as the layout reads it, in hexadecimal
WINDOW_INFO_eco3 ?= 105
WINDOW_INFO_eco4 ?= 205
WINDOW_INFO_m4 ?= 104
WINDOW_INFO_f160 ?= 115
WINDOW_INFO_lp ?= 125

WINDOW_SDC_f160 = $(F160_FUNC_SDC)
WINDOW_PERIOD_f160 := 6.25

# Flops that run without timing checks. The first stage of every
# synchronizer samples a level from another clock or an asynchronous reset
# and may go metastable, resolving within its cycle. So may the second stage
# of the port's copy of the core reset where the layout clears it with the
# port reset, since it then samples the first stage. reset_delay[0] samples
# a flop that the port reset clears at once. A flop that goes unknown at a
# failed check would turn these into failures that the circuit does not
# have. Every other flop keeps its checks, except on its scan data pin: the
# cell models check SCD even while scan_en holds it unselected, and an
# asynchronously reset flop ahead in a scan chain would then make its
# neighbour unknown.
WINDOW_UNCHECKED := u_regport.u_request_sync.stage1 u_regport.u_acknowledge_sync.stage1 \
	u_core_reset.stage1 u_port_reset.stage1 u_core_reset_copy.stage1 u_core_reset_copy.stage2 \
	u_regport.reset_delay[0]

# Level
# The layout is taken as it stands and never rebuilt here. Its parasitics
# and delays are written afresh at each run.
define reset_window
WINDOW_DIR_$(1) = build/$(1)/reset_window/$$(notdir $$(WINDOW_LAYOUT_$(1)))

$(1)-reset-window:
	@for file in $$(WINDOW_LAYOUT_$(1)).def $$(WINDOW_LAYOUT_$(1)).v; do \
		test -s $$$$file || { echo "$(1)-reset-window: FAIL, no $$$$file"; exit 1; }; \
	done
	rm -f $$(WINDOW_DIR_$(1))/ibfb_$$(WINDOW_CORNER).spef
	$$(MAKE) --no-print-directory -o $$(WINDOW_LAYOUT_$(1)).def $$(WINDOW_DIR_$(1))/ibfb_$$(WINDOW_CORNER).spef \
		HANDOFF_DIR=$$(WINDOW_DIR_$(1)) ROUTED_DEF=$$(WINDOW_LAYOUT_$(1)).def
	CORNER=$$(WINDOW_CORNER) DEF=$$(WINDOW_LAYOUT_$(1)).def SPEF=$$(WINDOW_DIR_$(1))/ibfb_$$(WINDOW_CORNER).spef \
		SDF=$$(WINDOW_DIR_$(1))/ibfb_$$(WINDOW_CORNER).sdf SDC=$$(or $$(WINDOW_SDC_$(1)),$$(FUNC_SDC)) \
		openroad -no_splash -threads 4 -exit scripts/write_sdf.tcl > $$(WINDOW_DIR_$(1))/sdf_$$(WINDOW_CORNER).log 2>&1; \
	status=$$$$?; grep "^write_sdf:" $$(WINDOW_DIR_$(1))/sdf_$$(WINDOW_CORNER).log || tail -5 $$(WINDOW_DIR_$(1))/sdf_$$(WINDOW_CORNER).log; \
	exit $$$$status
	python3 scripts/sdf_without_checks.py --scan-data $$(WINDOW_DIR_$(1))/ibfb_$$(WINDOW_CORNER).sdf \
		$$(WINDOW_DIR_$(1))/ibfb_$$(WINDOW_CORNER)_checked.sdf $$(WINDOW_UNCHECKED)
	tools/timing_sim.sh $$(WINDOW_DIR_$(1))/sim_$$(WINDOW_CORNER) $$(WINDOW_LAYOUT_$(1)).v \
		$$(WINDOW_DIR_$(1))/ibfb_$$(WINDOW_CORNER)_checked.sdf ibfb_reset_window_tb "WINDOW PASS" \
		tb/ibfb_reset_window_tb.sv +info=$$(WINDOW_INFO_$(1)) +period_ns=$$(or $$(WINDOW_PERIOD_$(1)),6.944) $$(WINDOW_FLAGS)
endef

$(foreach level,$(WINDOW_LEVELS),$(eval $(call reset_window,$(level))))

# SEEN FAILING
# The layouts of releases 1.3, 2.0, 3.0 and 4.0, whose copy of the core
# reset asserts at once into the port's D inputs, must each fail: an unknown
# or partly loaded read word, or an unknown reg_ack.
WINDOW_BEFORE := eco3:build/eco3/flow/eco3:105 m4:build/m4/flow/eco:004 f160:build/f160/flow/eco:015 \
	lp:build/lp/flow/eco:025

.PHONY: reset-window-before

reset-window-before:
	@status=0; for item in $(WINDOW_BEFORE); do \
		level=$${item%%:*}; rest=$${item#*:}; layout=$${rest%%:*}; info=$${rest#*:}; \
		log=build/$$level/reset_window/before.log; mkdir -p build/$$level/reset_window; \
		if $(MAKE) --no-print-directory $$level-reset-window WINDOW_LAYOUT_$$level=$$layout WINDOW_INFO_$$level=$$info \
			> $$log 2>&1; then echo "reset-window-before: $$layout passed"; status=1; \
		elif grep -q "^WINDOW FAIL step" build/$$level/reset_window/$$(basename $$layout)/sim_$(WINDOW_CORNER)/sim.log; then \
			echo "reset-window-before: $$layout: $$(grep -m 1 '^WINDOW FAIL step' \
				build/$$level/reset_window/$$(basename $$layout)/sim_$(WINDOW_CORNER)/sim.log | cut -c1-200)"; \
		else echo "reset-window-before: $$layout did not end with a failing step"; tail -3 $$log; status=1; fi; \
	done; exit $$status
