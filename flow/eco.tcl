source flow/settings.tcl
set ::clock_tree_built 1
load_stage final $flow_sdc {slow fast}

# PARASITICS
# Sign-off's own extraction of the routed layout, one file a corner.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $corner_names $corner].spef
}
report_stage eco_before

# REPAIR
# Every cell that stands now is locked, so only new and resized cells move.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# CONSTANT NETS
# The layout tool's timer gives a net that case analysis holds constant no
# transition, so repair passes over it, while sign-off still times its slew.
# The driver of each pin that sign-off's slew reports list over the limit
# takes the strongest size of its cell.
set slew_reports [glob -nocomplain $::env(ECO_TIMING)/*/*/max_slew.rpt]
if {[llength $slew_reports] == 0} {
    error "no slew report under $::env(ECO_TIMING)"
}
set drivers {}
foreach report $slew_reports {
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $line -> pin_name]} {
            set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    close $file
}
foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    set family [regsub {_\d+$} [[$inst getMaster] getName] {}]
    set strongest [lindex [lsort -dictionary [lmap cell [get_lib_cells ${family}_*] {get_name $cell}]] end]
    puts "eco: $name [[$inst getMaster] getName] to $strongest for its slew"
    $inst swapMaster [[ord::get_db] findMaster $strongest]
}
repair_design
if {$eco_setup_margin > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin
} else {
    repair_timing -setup
}
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# TOUCHED NETS
# The nets of every new, resized or moved cell lose their wires and are
# routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/eco_drc.rpt -verbose 1
puts "eco: [check_antennas -report_file $report_dir/eco_antennas.rpt] antenna violations"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

check_names
save_stage eco
write_verilog -remove_cells [get_lib_cells $fill_cells] $flow_dir/eco.v
