SYNTH_DIR := build/synth
FLOW_DIR := build/flow
NETLIST := $(SYNTH_DIR)/ibfb.v
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/ibfb_func.sdc
CONSTRAINTS := $(FUNC_SDC) constraints/ibfb_shift.sdc constraints/ibfb_common.sdc
FLOW_SETTINGS := flow/settings.tcl $(CONSTRAINTS)

# STAGE INPUTS
SYNTH_INPUTS := tools/synth.tcl $(RTL_FILES) $(CONSTRAINTS)
INPUTS_floorplan := flow/floorplan.tcl $(FLOW_SETTINGS) $(NETLIST)
INPUTS_scan_swap := flow/scan_swap.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/floorplan.odb
INPUTS_pdn := flow/pdn.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/scan_swap.odb
INPUTS_place_sites := flow/place_sites.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/pdn.odb
INPUTS_global_place := flow/global_place.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/place_sites.odb
INPUTS_scan_stitch := flow/scan_stitch.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/global_place.odb
INPUTS_detail_place := flow/detail_place.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/scan_stitch.odb
INPUTS_checks := flow/checks.tcl tools/checks_hook.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/scan_stitch.odb

include tools/tools.mk

# Each stamp needs the database that the stage before it wrote.
$(FLOW_DIR)/floorplan.inputs: $(NETLIST)
$(FLOW_DIR)/scan_swap.inputs: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/pdn.inputs: $(FLOW_DIR)/scan_swap.odb
$(FLOW_DIR)/place_sites.inputs: $(FLOW_DIR)/pdn.odb
$(FLOW_DIR)/global_place.inputs: $(FLOW_DIR)/place_sites.odb
$(FLOW_DIR)/scan_stitch.inputs: $(FLOW_DIR)/global_place.odb
$(FLOW_DIR)/detail_place.inputs: $(FLOW_DIR)/scan_stitch.odb
$(FLOW_DIR)/checks.inputs: $(FLOW_DIR)/scan_stitch.odb

.PHONY: synth floorplan place ci-flow check-floorplan

synth: $(NETLIST)

floorplan: $(FLOW_DIR)/pdn.odb

place: $(FLOW_DIR)/detail_place.odb

ci-flow:
	$(MAKE) STRICT=1 $(FLOW_DIR)/checks.done

check-floorplan: $(FLOW_DIR)/detail_place.odb
	python3 scripts/check_floorplan.py --flow $(FLOW_DIR)
