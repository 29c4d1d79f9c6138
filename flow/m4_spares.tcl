source flow/spares.tcl

# SPARE CLUSTERS
# The datapath registers and the setting copies stand on their sites and
# every other cell is unplaced, so each cluster lands at its grid point
# unless a datapath column holds the site. The clusters are fixed, so that
# placement and every repair leave them where they are.
set grid [spare_grid]
set spares [spare_clusters $grid]

# A level may give the flop of a cluster a point of its own, {column row x
# y} in um, where the datapath columns push it far from its grid point and
# from cells that it must serve. It takes the free stretch nearest to that
# point; the stretch that it leaves stays unused.
if {[info exists spare_flop_points]} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach {column row x y} $spare_flop_points {
        set flop [[ord::get_db_block] findInst spare_${column}_${row}_sdfrbp_1_0]
        if {$flop eq "NULL"} {
            error "spares: no flop in cluster spare_${column}_${row}"
        }
        place_spare $flop [expr {round($x * $dbu)}] [expr {round($y * $dbu) - $row_height / 2}]
        lassign [$flop getLocation] left bottom
        puts [format "spares: spare_%d_%d flop moved to %.2f %.2f um for the point %.2f %.2f um" $column $row \
            [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] $x $y]
    }
}
set row_orient {}
foreach row [[ord::get_db_block] getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
foreach inst $spares {
    lassign [$inst getLocation] x y
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
set far [report_clusters $grid spares]
puts "spares: [llength $grid] clusters, [llength $spares] cells, $far clusters more than 20 um from their grid point"

save_stage place_sites
