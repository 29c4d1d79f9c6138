# RELEASE 3.0 TREE WITHOUT BANK BUFFERS
# The grade as laid out, but with the clock tree built as in release 2.0,
# each macro's clock pin a sink of the tree like any register. It gives the
# read slack of every bank without its shared buffer, for comparison.
source flow/f160_settings.tcl
set flow_dir build/f160/tree
set report_dir build/f160/tree/reports

# CLOCK TREE
set bank_clock_buffer ""
