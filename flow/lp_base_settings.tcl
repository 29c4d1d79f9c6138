# RELEASE 4.0 BASELINE WITHOUT THE NEW GATES
# Release 1.3's function with the level's INFO and bench, laid out with the
# level's own settings on its outline, so that each gate's saving is
# estimated against the same floorplan, tree and repair.
source flow/lp_settings.tcl
set netlist build/lp-base/synth/ibfb.v
set flow_dir build/lp-base/flow
set report_dir build/lp-base/flow/reports
