source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 6.944 [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]

# TEST CONTROL
# Scan is idle in functional use, so both scan controls are held at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] ibfb_common.sdc]
