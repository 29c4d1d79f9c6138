# RELEASE 3.0 BANK ROWS
# The trial on release 1.0's floorplan, with each bank's pin registers in
# the rows under it.
source flow/f160_trial_settings.tcl
set flow_dir build/f160/banks
set report_dir build/f160/banks/reports

# PLACEMENT
set bank_register_rows 4
