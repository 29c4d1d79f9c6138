# Steps that every ECO on a routed database repeats. The ECOs of releases
# 1.0 and 1.1 keep their own copies, so that their databases rebuild as
# released.

# START CELLS
proc eco_start_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

proc eco_open {} {
    remove_fillers
    global_route -start_incremental
}

# LEGALIZE
# The start cells are locked, so only the cells that the ECO adds move.
proc eco_legalize {start_cells} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && ![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# TOUCHED NETS
# The signal nets of every cell that is new or has changed its master or
# place since the start.
proc eco_touched_nets {start_cells} {
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]
                && [dict get $start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    return $touched
}

# ROUTE
# The touched nets lose their wires and are routed again with the new ones.
# Every other wire is left to the router, which may move it to clear a
# spacing fault.
proc eco_route {touched stage} {
    global report_dir signal_layers
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "$stage: [dict size $touched] nets routed"
    global_connect
    global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $report_dir/${stage}_drc.rpt -verbose 1
    puts "$stage: [check_antennas -report_file $report_dir/${stage}_antennas.rpt] antenna violations"
}

# FILL
proc eco_fill {} {
    global fill_cells
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}
