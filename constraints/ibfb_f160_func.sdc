source /opt/signoff/sdc.tcl

# CLOCKS
# The 160 MHz speed grade: 48 slices of a 3.333 MHz RF bucket.
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]

# TEST CONTROL
# Scan is idle in functional use, so both scan controls are held at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] ibfb_common.sdc]
