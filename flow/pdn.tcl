source flow/settings.tcl
load_stage scan_swap

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
set_voltage_domain -power VDD -ground VSS
global_connect

# CORE GRID
# Rails on Metal1 join the TopMetal1 straps, which are the block's supply pins.
# Metal5 belts over the logic were dropped because they block the via stacks
# from the rails to TopMetal1, and Metal5 stays free for signals.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} {*}$rail_via_options

# BANK GRID
# The banks take their supplies on upright Metal4 pins (VDD!, VDDARRAY!, VSS!),
# which Metal5 belts cross over the full height of the bank.
define_pdn_grid -name banks -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $macro_belt_width -pitch $macro_belt_pitch \
    -offset [expr {$macro_belt_pitch / 4.0}]
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage pdn
