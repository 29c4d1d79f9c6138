source /opt/signoff/sdc.tcl

# CLOCKS
# The 160 MHz speed grade: 48 slices of a 3.333 MHz RF bucket.
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]

# TEST CONTROL
# The layout is repaired in this mode. scan_en is left free, so that the
# chain links are timed in the functional clocks and get hold repair too.
# scan_mode is held at 0 as in functional use.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] ibfb_common.sdc]
