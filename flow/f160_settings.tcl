# RELEASE 3.0: THE 160 MHZ SPEED GRADE
# Release 1.3's function at five modes, timed at 6.25 ns, laid out by the
# released stage scripts on an outline of its own with these settings read
# after the released ones.
set netlist build/f160/synth/ibfb.v
set func_sdc constraints/ibfb_f160_func.sdc
set flow_sdc constraints/ibfb_f160_flow.sdc
set flow_dir build/f160/flow
set report_dir build/f160/flow/reports

# FLOORPLAN
# 4:1 at 54% start, with every flop at its scan twin's area and the spare
# clusters counted, gives 151 rows. Four heights put the east edge on half
# a track, so the width is rounded down to whole tracks as in release 2.0.
# The product of aspect and height then falls just short of that track in
# floating point, and the floorplan would drop a core track, so the aspect
# is raised by a part in 10^12.
set outline_aspect 4.0
set frozen_die_height 616.14       ;# 2464.32 x 616.14 um
set die_aspect [expr {floor($outline_aspect * $frozen_die_height / $track_pitch_x) * $track_pitch_x \
    / $frozen_die_height * (1.0 + 1e-12)}]

# PLACEMENT
set bank_register_rows 4

# SPARE CELLS
# Seventeen columns and six rows put every point of the field under the
# banks within 71.3 + 36.5 um of a grid point, close to release 2.0's
# 106.0 um. Three columns in the bank gap keep its corners within about
# 110 um of a point, where two would leave them 131 um away.
set spare_field_columns 17
set spare_field_rows 6
set spare_gap_columns 3
set stage_additions {place_sites flow/m4_spares.tcl}

# CLOCK TREE
# As in release 2.0, the tree is built from strong buffers and bounded
# 0.07 ns below the skew limit.
set clock_route_skew 0.07
if {[info exists ::env(LAYOUT_M4_OPTIONS)]} {
    source $::env(LAYOUT_M4_OPTIONS)
}
lappend clock_tree_options -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
source flow/spares.tcl

# OUTLINE
# The released floorplan solves the height from the cells and banks alone.
# Just before it makes the core, the same solve is repeated with the spare
# clusters of the grid above and printed beside the frozen height.
proc report_outline {args} {
    global cell_area macro_area start_utilization outline_aspect margin_x margin_y row_height track_pitch_x
    global spare_cells spare_ties spare_field_columns spare_field_rows spare_gap_columns frozen_die_height
    set cluster 0.0
    foreach entry $spare_cells {
        set master [[ord::get_db] findMaster sg13g2_[lindex [split $entry :] 0]]
        set cluster [expr {$cluster + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set tie [[ord::get_db] findMaster sg13g2_tielo]
    set cluster [expr {$cluster + $spare_ties * [ord::dbu_to_microns [$tie getWidth]] * [ord::dbu_to_microns [$tie getHeight]]}]
    set clusters [expr {$spare_field_columns * $spare_field_rows + $spare_gap_columns}]
    set spare_area [expr {$clusters * $cluster}]
    set aspect $outline_aspect
    set target [expr {($cell_area + $spare_area + $macro_area) / $start_utilization}]
    set linear [expr {2.0 * ($aspect * $margin_y - $margin_x)}]
    set height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect * $target)) / (2.0 * $aspect)}]
    set rows [expr {round($height / $row_height)}]
    set die_height [expr {$rows * $row_height + 2.0 * $margin_y}]
    set die_width [expr {floor($aspect * $die_height / $track_pitch_x) * $track_pitch_x}]
    set core_width [expr {$die_width - 2.0 * $margin_x}]
    set core_height [expr {$rows * $row_height}]
    puts [format "floorplan: outline at %.0f%%: cells %.0f um2 at scan-twin area, %d spare clusters of %.1f um2 (%.0f um2), banks %.0f um2" \
        [expr {100.0 * $start_utilization}] $cell_area $clusters $cluster $spare_area $macro_area]
    puts [format "floorplan: outline core height %.2f um, %.2f rows, so %d rows: core %.2f x %.2f um, die %.2f x %.2f um (%.0f um2), start utilization %.1f%%" \
        $height [expr {$height / $row_height}] $rows $core_width $core_height $die_width $die_height \
        [expr {$die_width * $die_height}] [expr {100.0 * ($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]]
    if {abs($die_height - $frozen_die_height) > 0.005} {
        puts [format "floorplan: outline solve gives %.2f um, and the frozen height %.2f um stands" $die_height $frozen_die_height]
    }
}
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "floorplan"} {
    trace add execution initialize_floorplan enter report_outline
}
