# ECO 2: SPARE CELLS
# Release 1.2 is release 1.1's routed database with a grid of spare cells in
# its free sites, so that a later change needs only metal and vias.
ECO2_DIR := build/eco2
ECO2_FLOW := $(ECO2_DIR)/flow
ECO2_CONFIG := signoff/ibfb_eco2.toml
ECO2_DEF := $(ECO2_FLOW)/eco2.def
ECO2_MORE_CHECKS := eco2-check-spares

.PHONY: eco2 eco2-check-spares spare-report ci-eco2

$(ECO2_FLOW):
	mkdir -p $@

# SPARES
ECO2_INPUTS := flow/eco2_spares.tcl flow/spares.tcl flow/eco2_settings.tcl flow/eco_steps.tcl $(FLOW_SETTINGS) $(ECO1_FLOW)/eco1.odb

$(ECO2_FLOW)/eco2.inputs: FORCE | $(ECO2_FLOW)
	@(sha256sum $(ECO2_INPUTS); echo "$(LAYOUT) $(LAYOUT_FLAGS)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_FLOW)/eco2.inputs: $(ECO1_FLOW)/eco1.odb

$(ECO2_FLOW)/eco2.odb: $(ECO2_FLOW)/eco2.inputs
	$(LAYOUT) $(LAYOUT_FLAGS) -exit flow/eco2_spares.tcl > $(ECO2_FLOW)/eco2.log 2>&1 \
		|| (tail -20 $(ECO2_FLOW)/eco2.log; exit 1)
	@grep -E "^(eco2|spare_grid):" $(ECO2_FLOW)/eco2.log

eco2: $(ECO2_FLOW)/eco2.odb

# SPARE CHECK
eco2-check-spares: $(ECO2_FLOW)/eco2.odb
	python3 scripts/check_spares.py --start $(ECO1_DEF) --def $(ECO2_DEF) --lef $(ECO_LEFS)

# SPARE REPORT
# Where each cluster's flop can join each clock, from the hand-off
# parasitics at each corner. The reports are committed in doc/.
spare-report: eco2-handoff
	@status=0; for corner in slow fast; do \
		CORNER=$$corner DEF=$(ECO2_DEF) SPEF=$(ECO2_DIR)/handoff/ibfb_$$corner.spef REPORT=doc/spare_report_$$corner.txt \
			timeout 900 openroad -no_splash -threads 4 -exit scripts/spare_report.tcl \
			> $(ECO2_DIR)/spare_report_$$corner.log 2>&1 || status=1; \
		grep "^spare_report:" $(ECO2_DIR)/spare_report_$$corner.log || tail -5 $(ECO2_DIR)/spare_report_$$corner.log; \
	done; exit $$status

# CONTINUOUS INTEGRATION
ci-eco2: $(ECO1_DIR)/patched | $(ECO2_DIR)/signoff
	signoff run $(ECO2_CONFIG) --only lock,design --out $(ECO2_DIR)/signoff/ci \
		> $(ECO2_DIR)/signoff/ci.log 2>&1; status=$$?; tail -4 $(ECO2_DIR)/signoff/ci.log; exit $$status

# PICTURE
# The spares are drawn in black over the units.
doc/layout_eco2.png: $(ECO2_FLOW)/eco2.odb flow/picture.py | $(PICTURE_DIR)
	klayout -zz -r flow/picture.py -rd routed=$(ECO2_DEF) -rd out=$@ -rd width=2400 -rd added='^spare_' -rd lefs="$(ECO_LEFS)" \
		> $(PICTURE_DIR)/layout_eco2.log 2>&1 || (tail -20 $(PICTURE_DIR)/layout_eco2.log; exit 1)
	@grep "^picture:" $(PICTURE_DIR)/layout_eco2.log
