# ECO 2
# Spare cells are added to the routed database of release 1.1.
set eco2_start_dir build/eco1/flow
set eco2_start_stage eco1
set eco2_flow_dir build/eco2/flow

# SPARE CLUSTERS
# The logic cells of a cluster, and the tie cells that hold their inputs low.
set spare_cells {sdfrbp_1:0 mux2_1:0 xor2_1:0 a21oi_1:0 buf_4:0 inv_2:0 inv_2:1 nand2_1:0 nand2_1:1 nor2_1:0 nor2_1:1}
set spare_ties 3
set spare_tie_fanout 8
set spare_field_columns 16
set spare_field_rows 5
set spare_gap_columns 2

# SPARE GRID
# The lower field is the rows that span the whole core, below the banks'
# keep-outs. The bank gap is the widest row segment above it. The grid
# splits the field into spare_field_columns by spare_field_rows and the
# gap into spare_gap_columns, with a point at the middle of each part. The
# gap's points form row spare_field_rows. Returns {column row x y} in um.
proc spare_grid {} {
    global spare_field_columns spare_field_rows spare_gap_columns
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set field_bottom ""
    set field_top ""
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
            if {$field_bottom eq "" || [$box yMin] < $field_bottom} {
                set field_bottom [$box yMin]
            }
            if {$field_top eq "" || [$box yMax] > $field_top} {
                set field_top [$box yMax]
            }
        } else {
            dict lappend segments [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
        }
    }
    set gap ""
    dict for {span heights} $segments {
        lassign $span x_min x_max
        if {$gap eq "" || $x_max - $x_min > [lindex $gap 1] - [lindex $gap 0]} {
            set bottoms [lsort -integer [lmap height $heights {lindex $height 0}]]
            set tops [lsort -integer [lmap height $heights {lindex $height 1}]]
            set gap [list $x_min $x_max [lindex $bottoms 0] [lindex $tops end]]
        }
    }
    if {$field_top eq "" || $gap eq ""} {
        error "spare_grid: no full-width rows or no bank gap among [llength [$block getRows]] rows"
    }
    set points {}
    set pitch_x [expr {double([$core xMax] - [$core xMin]) / $spare_field_columns}]
    set pitch_y [expr {double($field_top - $field_bottom) / $spare_field_rows}]
    for {set row 0} {$row < $spare_field_rows} {incr row} {
        for {set column 0} {$column < $spare_field_columns} {incr column} {
            lappend points [list $column $row \
                [ord::dbu_to_microns [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]] \
                [ord::dbu_to_microns [expr {round($field_bottom + ($row + 0.5) * $pitch_y)}]]]
        }
    }
    lassign $gap x_min x_max y_min y_max
    set gap_pitch [expr {double($x_max - $x_min) / $spare_gap_columns}]
    for {set column 0} {$column < $spare_gap_columns} {incr column} {
        lappend points [list $column $spare_field_rows \
            [ord::dbu_to_microns [expr {round($x_min + ($column + 0.5) * $gap_pitch)}]] \
            [ord::dbu_to_microns [expr {round(($y_min + $y_max) / 2.0)}]]]
    }
    puts [format "spare_grid: field %.2f to %.2f um high, pitch %.2f by %.2f um; gap %.2f to %.2f um by %.2f to %.2f um" \
        [ord::dbu_to_microns $field_bottom] [ord::dbu_to_microns $field_top] \
        [ord::dbu_to_microns [expr {round($pitch_x)}]] [ord::dbu_to_microns [expr {round($pitch_y)}]] \
        [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $x_max] [ord::dbu_to_microns $y_min] [ord::dbu_to_microns $y_max]]
    return $points
}
