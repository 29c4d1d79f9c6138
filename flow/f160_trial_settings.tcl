# RELEASE 3.0 TRIAL
# The speed grade's netlist on release 1.0's floorplan, at 6.25 ns.
set netlist build/f160/synth/ibfb.v
set func_sdc constraints/ibfb_f160_func.sdc
set flow_sdc constraints/ibfb_f160_flow.sdc
set flow_dir build/f160/trial
set report_dir build/f160/trial/reports
