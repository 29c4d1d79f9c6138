source flow/settings.tcl

# NETLIST
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $func_sdc
source $rc_settings

# CORE SIZE
# Flops count at the area of their scan twins, since the swap follows at once.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {$name eq $sram_master} {
        lappend banks [$inst getName] $inst
    }
}
if {[dict size $banks] == 0} {
    error "no $sram_master bank found"
}

# The die is die_aspect times as wide as it is high, so core height h solves
# h * (die_aspect * (h + 2 * margin_y) - 2 * margin_x) = area.
foreach lib [[ord::get_db] getLibs] {
    if {[set site_master [$lib findSite $site]] ne "NULL"} break
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set core_target [expr {($cell_area + $macro_area + $spare_area) / $start_utilization}]
set linear [expr {2.0 * ($die_aspect * $margin_y - $margin_x)}]
set solved_height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $die_aspect * $core_target)) / (2.0 * $die_aspect)}]
set core_height [expr {round($solved_height / $row_height) * $row_height}]
set start_height [expr {$core_height + 2.0 * $margin_y}]

# The outline was frozen with the RTL at the height that the start
# utilization gave then, so later growth raises the utilization instead.
set die_height $frozen_die_height
set core_height [expr {$die_height - 2.0 * $margin_y}]
puts [format "floorplan: die height %.2f um at %.0f%% start utilization, %.2f um frozen" \
    $start_height [expr {100.0 * $start_utilization}] $die_height]
if {$spare_area > 0} {
    puts [format "floorplan: spare clusters of %.0f um2 counted, core height %.2f um solved (%.2f rows)" \
        $spare_area $solved_height [expr {$solved_height / $row_height}]]
}
set die_width [expr {$die_aspect * $die_height}]
set core_width [expr {floor(($die_width - 2.0 * $margin_x) / $track_pitch_x) * $track_pitch_x}]
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y $core_right $core_top]

# TRACKS
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# BANKS
# One row flush with the north edge, unrotated so that the pins on the lower
# edge face the logic. The banks in name order fill the west side from the
# west core edge (three of five) and the rest the east side, packed against
# the east core edge. Five banks leave too little width for a gap at the
# centre, so the gap between the two sides lies as near it as they allow.
set bank_names [lsort -dictionary [dict keys $banks]]
set bank_master [[dict get $banks [lindex $bank_names 0]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set bank_y [expr {$core_top - $bank_height}]
set west_count [expr {([llength $bank_names] + 1) / 2}]
set east_count [expr {[llength $bank_names] - $west_count}]
set index 0
foreach name $bank_names {
    if {$index < $west_count} {
        set x [expr {$margin_x + $index * ($bank_width + $bank_pair_gap)}]
        set x [expr {ceil($x / $track_pitch_x) * $track_pitch_x}]
    } else {
        set step [expr {$east_count - ($index - $west_count)}]
        set x [expr {$core_right - $step * $bank_width - ($step - 1) * $bank_pair_gap}]
        set x [expr {floor($x / $track_pitch_x) * $track_pitch_x}]
    }
    set inst [dict get $banks $name]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($bank_y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend bank_x $x
    puts [format "floorplan: %s at %.2f %.2f" $name $x $bank_y]
    incr index
}
set gap_west [expr {[lindex $bank_x [expr {$west_count - 1}]] + $bank_width}]
set gap_east [lindex $bank_x $west_count]
set gap_centre [expr {($gap_west + $gap_east) / 2.0}]
set centre [expr {($margin_x + $core_right) / 2.0}]
if {$gap_east - $gap_west < $bank_gap_least} {
    error [format "the gap between the banks is %.1f um, less than %.1f um" [expr {$gap_east - $gap_west}] $bank_gap_least]
}
puts [format "floorplan: bank gap %.2f to %.2f um, %.2f um wide, its centre %.2f um from the core centre" \
    $gap_west $gap_east [expr {$gap_east - $gap_west}] [expr {$gap_centre - $centre}]]

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# BUS PINS
# The slice and kick buses abut the ADC capture block and the DAC driver, so
# each stands in bit order at a fixed pitch, bit 0 to the west. Both are
# centred on the bank gap, above and below the forward transform, MAC and
# inverse transform that the data flow stacks there. clk stands west of the
# slices, kick_valid one pitch west of kick bit 0.
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set bus_centre [expr {round($gap_centre / $track_pitch_x) * $track_pitch_x}]
proc place_bus {names centre y pitch} {
    global pin_layer_vertical pin_width pin_length
    set first [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
    set index 0
    foreach name $names {
        set x [expr {$first + $index * $pitch}]
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] \
            -pin_size [list $pin_width $pin_length] -force_to_die_boundary
        puts [format "floorplan: pin %s at %.2f %.2f" $name $x $y]
        incr index
    }
}
set slice_pins {}
for {set bit 0} {$bit < [llength [get_ports slice_data*]]} {incr bit} {
    lappend slice_pins "slice_data\[$bit\]"
}
set kick_pins [list kick_valid]
for {set bit 0} {$bit < [llength [get_ports kick_data*]]} {incr bit} {
    lappend kick_pins "kick_data\[$bit\]"
}
place_bus $slice_pins $bus_centre $die_top $bus_pin_pitch
set clk_x [expr {$bus_centre - (([llength $slice_pins] - 1) / 2.0 + $clock_pin_offset) * $bus_pin_pitch}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clk_x $die_top] \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary
place_bus $kick_pins $bus_centre 0.0 $bus_pin_pitch

# WEST PINS
set west_pins {}
foreach port [lsort -dictionary [get_ports {rev_marker rst_n reg_* scan_*}]] {
    lappend west_pins [get_name $port]
}
set_io_pin_constraint -pin_names $west_pins -region left:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage floorplan
