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
set core_target [expr {($cell_area + $macro_area) / $start_utilization}]
set linear [expr {2.0 * ($die_aspect * $margin_y - $margin_x)}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $die_aspect * $core_target)) / (2.0 * $die_aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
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

# PINS
set slice_pins [list clk]
foreach port [lsort -dictionary [get_ports slice_data*]] {
    lappend slice_pins [get_name $port]
}
set kick_pins [list kick_valid]
foreach port [lsort -dictionary [get_ports kick_data*]] {
    lappend kick_pins [get_name $port]
}
set west_pins {}
foreach port [lsort -dictionary [get_ports {rev_marker rst_n reg_* scan_*}]] {
    lappend west_pins [get_name $port]
}
# The slices and clk enter in the middle of the bank gap, clear of the halos.
set slice_pin_span [expr {$gap_east - $gap_west - 2.0 * $macro_halo - 2.0 * $slice_pin_inset}]
set_io_pin_constraint -pin_names $slice_pins -region \
    top:[expr {$gap_centre - $slice_pin_span / 2.0}]-[expr {$gap_centre + $slice_pin_span / 2.0}]
set_io_pin_constraint -pin_names $kick_pins -region \
    bottom:[expr {$centre - $kick_pin_span / 2.0}]-[expr {$centre + $kick_pin_span / 2.0}]
set_io_pin_constraint -pin_names $west_pins -region left:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage floorplan
