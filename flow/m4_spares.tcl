source flow/spares.tcl

# SPARE CLUSTERS
# The datapath registers and the setting copies stand on their sites and
# every other cell is unplaced, so each cluster lands at its grid point
# unless a datapath column holds the site. The clusters are fixed, so that
# placement and every repair leave them where they are.
set grid [spare_grid]
set spares [spare_clusters $grid]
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
