source flow/settings.tcl
source flow/eco_steps.tcl
source flow/eco2_settings.tcl
set ::clock_tree_built 1
set flow_dir $eco2_start_dir
load_stage $eco2_start_stage $flow_sdc {slow fast}
set flow_dir $eco2_flow_dir
set report_dir $flow_dir/reports
file mkdir $report_dir

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set start_cells [eco_start_cells]
eco_open

# FREE SITES
# Each row's gaps between the placed cells, as {x_min x_max} in dbu.
set row_gaps {}
set occupied {}
foreach inst [$block getInsts] {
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
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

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
        error "eco2: no free stretch of [ord::dbu_to_microns $width] um"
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

# CLUSTERS
# Each cell takes the free stretch nearest to its grid point, the widest
# cells first, and each tie cell then the stretch nearest to the middle of
# the inputs that it holds low. Every output stays open. The flop is left
# free of dont_touch, since the tree builder stops on such a flop, and no
# repair touches it because it drives nothing.
proc spare_cell {prefix kind index} {
    global block db spares
    set master [$db findMaster sg13g2_$kind]
    if {$master eq "NULL"} {
        error "eco2: no cell sg13g2_$kind"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_${index}]
    if {$inst eq "NULL"} {
        error "eco2: ${prefix}_${kind}_${index} exists"
    }
    lappend spares $inst
    return $inst
}

proc place_spare {inst x y} {
    lassign [free_spot $x $y [[$inst getMaster] getWidth]] left bottom
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}

set grid [spare_grid]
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
        error "eco2: $prefix has [llength $inputs] inputs for $spare_ties ties"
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
puts "eco2: [llength $grid] clusters, [llength $spares] cells added"

# LEGALIZE
eco_legalize $start_cells
check_placement -verbose

# Each cluster's distance from its grid point is taken at the centre of its
# cells' bounding box.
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
    puts [format "eco2_cluster: spare_%d_%d grid %.2f %.2f centre %.2f %.2f distance %.2f um, box %.2f by %.2f um" \
        $column $row $x $y $centre_x $centre_y $distance \
        [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}]]
    if {$distance > 20.0} {
        incr far
    }
}
puts "eco2: $far clusters more than 20 um from their grid point"

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]
            && [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr moved
    }
}
puts "eco2: $moved start cells moved or resized"

# ROUTE
eco_route [eco_touched_nets $start_cells] eco2

# FILL
eco_fill
estimate_parasitics -global_routing
report_stage eco2

check_names
save_stage eco2
write_verilog -remove_cells [get_lib_cells $fill_cells] $flow_dir/eco2.v
