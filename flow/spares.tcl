# SPARE CLUSTERS
# The logic cells of a cluster, and the tie cells that hold their inputs low.
set spare_cells {sdfrbp_1:0 mux2_1:0 xor2_1:0 a21oi_1:0 buf_4:0 inv_2:0 inv_2:1 nand2_1:0 nand2_1:1 nor2_1:0 nor2_1:1}
set spare_ties 3
set spare_tie_fanout 8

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

# FREE SITES
# Each row's gaps between the placed cells, as {x_min x_max} in dbu. Cells
# that are not placed take no room.
proc spare_free_sites {} {
    global row_gaps site_width row_height
    set block [ord::get_db_block]
    set row_height [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_gaps {}
    set occupied {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
        if {[[$inst getMaster] isBlock]} {
            for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
                dict lappend occupied $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set x [$box xMin]
        set gaps {}
        set cells {}
        if {[dict exists $occupied $y]} {
            set cells [lsort -integer -index 0 [dict get $occupied $y]]
        }
        foreach cell $cells {
            lassign $cell cell_min cell_max
            if {$cell_max <= [$box xMin] || $cell_min >= [$box xMax]} {
                continue
            }
            if {$cell_min > $x} {
                lappend gaps [list $x $cell_min]
            }
            set x [expr {max($x, $cell_max)}]
        }
        if {$x < [$box xMax]} {
            lappend gaps [list $x [$box xMax]]
        }
        dict lappend row_gaps $y {*}$gaps
    }
}

# The free stretch of a row nearest to a point (x at the middle, y at the
# row's foot) that holds a given width. The stretch is taken out of the free
# sites, and its left end and row returned.
proc free_spot {x y width} {
    global row_gaps site_width row_height
    set best ""
    dict for {row_y gaps} $row_gaps {
        set dy [expr {abs($row_y - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} {
            continue
        }
        set index 0
        foreach gap $gaps {
            lassign $gap gap_min gap_max
            if {$gap_max - $gap_min >= $width} {
                set left [expr {min(max($x - $width / 2, $gap_min), $gap_max - $width)}]
                set left [expr {$gap_min + (($left - $gap_min) / $site_width) * $site_width}]
                set cost [expr {$dy + abs($left + $width / 2 - $x)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $row_y $index $left]
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "spares: no free stretch of [ord::dbu_to_microns $width] um"
    }
    lassign $best cost row_y index left
    set gaps [dict get $row_gaps $row_y]
    lassign [lindex $gaps $index] gap_min gap_max
    set parts {}
    if {$left > $gap_min} {
        lappend parts [list $gap_min $left]
    }
    if {$left + $width < $gap_max} {
        lappend parts [list [expr {$left + $width}] $gap_max]
    }
    dict set row_gaps $row_y [lreplace $gaps $index $index {*}$parts]
    return [list $left $row_y]
}

proc spare_cell {prefix kind index} {
    global spares
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_$kind]
    if {$master eq "NULL"} {
        error "spares: no cell sg13g2_$kind"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_${index}]
    if {$inst eq "NULL"} {
        error "spares: ${prefix}_${kind}_${index} exists"
    }
    lappend spares $inst
    return $inst
}

proc place_spare {inst x y} {
    lassign [free_spot $x $y [[$inst getMaster] getWidth]] left bottom
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}

# CLUSTERS
# Each cell takes the free stretch nearest to its grid point, the widest
# cells first, and each tie cell then the stretch nearest to the middle of
# the inputs that it holds low. Every output stays open. The flop is left
# free of dont_touch, since the tree builder stops on such a flop, and no
# repair touches it because it drives nothing. Returns the cells made.
proc spare_clusters {grid} {
    global spares spare_cells spare_ties spare_tie_fanout row_height
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    spare_free_sites
    set spares {}
    foreach point $grid {
        lassign $point column row x y
        set prefix spare_${column}_${row}
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu) - $row_height / 2}]
        set cells {}
        foreach entry $spare_cells {
            lassign [split $entry :] kind index
            lappend cells [spare_cell $prefix $kind $index]
        }
        foreach inst [lsort -command {apply {{a b} {
                expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
            place_spare $inst $x $y
        }

        # The inputs are taken from west to east, so that each tie holds a
        # group of neighbours wherever the cells have landed.
        set inputs {}
        foreach inst [lsort -command {apply {{a b} {
                expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $cells] {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
        if {[llength $inputs] > $spare_ties * $spare_tie_fanout} {
            error "spares: $prefix has [llength $inputs] inputs for $spare_ties ties"
        }
        for {set index 0} {$index < $spare_ties} {incr index} {
            set tie [spare_cell $prefix tielo $index]
            set net [odb::dbNet_create $block ${prefix}_tie_${index}]
            [$tie findITerm L_LO] connect $net
            set sum_x 0
            set sum_y 0
            set loads [lrange $inputs [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]]
            foreach iterm $loads {
                $iterm connect $net
                set box [[$iterm getInst] getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [$box yMin]
            }
            place_spare $tie [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        }
    }
    foreach inst $spares {
        if {[[$inst getMaster] isSequential]} {
            continue
        }
        $inst setDoNotTouch 1
    }
    foreach net [$block getNets] {
        if {[string match spare_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    return $spares
}

# Each cluster's distance from its grid point is taken at the centre of its
# cells' bounding box. Returns the count of clusters more than 20 um away.
proc report_clusters {grid stage} {
    global spares
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set far 0
    foreach point $grid {
        lassign $point column row x y
        set x_min ""
        foreach inst $spares {
            if {![string match spare_${column}_${row}_* [$inst getName]]} {
                continue
            }
            set box [$inst getBBox]
            if {$x_min eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
            }
            set x_min [expr {min($x_min, [$box xMin])}]
            set y_min [expr {min($y_min, [$box yMin])}]
            set x_max [expr {max($x_max, [$box xMax])}]
            set y_max [expr {max($y_max, [$box yMax])}]
        }
        set centre_x [expr {($x_min + $x_max) / 2.0 / $dbu}]
        set centre_y [expr {($y_min + $y_max) / 2.0 / $dbu}]
        set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
        puts [format "%s_cluster: spare_%d_%d grid %.2f %.2f centre %.2f %.2f distance %.2f um, box %.2f by %.2f um" \
            $stage $column $row $x $y $centre_x $centre_y $distance \
            [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}]]
        if {$distance > 20.0} {
            incr far
        }
    }
    return $far
}
