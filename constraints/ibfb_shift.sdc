source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# TEST CONTROL
# Shift mode times the chains, so the enable and the test mode are held at 1.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] ibfb_common.sdc]
