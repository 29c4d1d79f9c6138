# OWN CHECKS
# These checks read what synthesis and the layout flow left in build/ and
# rebuild none of it, so that a missing input fails the check.
CHECKS_DIR := build/checks
CHECK_THREADS := 4
EQUIVALENCE := tools/eqcheck.sh
FINAL_NETLIST = $(basename $(ROUTED_DEF)).v
OWN_CHECKS := equivalence xcheck scan-sim check-sites
SIGNOFF_CHECKS += own-checks

.PHONY: equivalence xcheck scan-sim check-sites own-checks test

$(CHECKS_DIR) $(CHECKS_DIR)/netlist:
	mkdir -p $@

# NETLISTS
# A stage's database opens only in the layout tool, which writes its netlist.
$(CHECKS_DIR)/netlist/%.v: FORCE | $(CHECKS_DIR)/netlist
	DATABASE=$(FLOW_DIR)/$*.odb NETLIST=$@ $(LAYOUT) -no_splash -threads $(CHECK_THREADS) \
		-exit tools/write_netlist.tcl > $(CHECKS_DIR)/netlist/$*.log 2>&1 \
		|| (tail -5 $(CHECKS_DIR)/netlist/$*.log; rm -f $@; exit 1)

# EQUIVALENCE
# The last netlist of the CI flow, with its scan chains stitched, against
# the RTL.
equivalence: $(CHECKS_DIR)/netlist/scan_stitch.v
	$(EQUIVALENCE) $(CHECKS_DIR)/eqcheck $< $(SYNTH_DIR)/stages

# FOUR-STATE CHECK
# The routed netlist is checked once the flow has written it.
xcheck:
	tools/simulate.sh $(CHECKS_DIR)/xcheck/rtl rtl ibfb_xcheck_tb "XCHECK PASS" tb/ibfb_xcheck_tb.sv
	tools/simulate.sh $(CHECKS_DIR)/xcheck/synth $(NETLIST) ibfb_xcheck_tb "XCHECK PASS" tb/ibfb_xcheck_tb.sv
	@if [ -f $(FINAL_NETLIST) ]; then \
		tools/simulate.sh $(CHECKS_DIR)/xcheck/final $(FINAL_NETLIST) ibfb_xcheck_tb "XCHECK PASS" tb/ibfb_xcheck_tb.sv; \
	else \
		echo "xcheck: $(FINAL_NETLIST) is not written yet, so only the RTL and the synthesized netlist were checked"; \
	fi

# SCAN SHIFT
scan-sim: $(CHECKS_DIR)/netlist/scan_stitch.v
	tools/scan_sim.sh $(CHECKS_DIR)/scan/stitched $< $(FLOW_DIR)/scan_stitch.log
	@if [ -f $(FINAL_NETLIST) ]; then \
		tools/scan_sim.sh $(CHECKS_DIR)/scan/final $(FINAL_NETLIST) $(FLOW_DIR)/scan_stitch.log; \
	else \
		echo "scan-sim: $(FINAL_NETLIST) is not written yet, so only the stitched netlist was checked"; \
	fi

# DATAPATH SITES
# The sites are held after detailed placement, and again on the routed
# layout once it exists, since the clock tree and the ECO legalize the
# placement once more.
check-sites: | $(CHECKS_DIR)
	@status=0; \
	for def in $(FLOW_DIR)/detail_place.def $(wildcard $(ROUTED_DEF)); do \
		log=$(CHECKS_DIR)/check_sites_$$(basename $$def .def).log; \
		echo "SITES=$(FLOW_DIR)/place_sites.tsv DEF=$$def openroad -exit scripts/check_sites.tcl"; \
		SITES=$(FLOW_DIR)/place_sites.tsv DEF=$$def \
			timeout 600 openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/check_sites.tcl > $$log 2>&1 \
			&& grep -q "^check_sites: PASS" $$log || status=1; \
		grep "^check_sites:" $$log || tail -5 $$log; \
	done; \
	exit $$status

# ALL OWN CHECKS
# Every check runs to its end, and any failure fails the whole.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS $(OWN_CHECKS)"

# TESTBENCH
test:
	signoff run signoff/ibfb.toml --only lock,design,bench --out build/signoff-bench
