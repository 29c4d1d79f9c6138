source flow/settings.tcl

# DESIGN
# A stage database with placement parasitics, or those of SLACK_SPEF,
# clocks ideal before the tree and propagated from it on.
if {![info exists ::env(SLACK_STAGE)] || ![file exists $flow_dir/$::env(SLACK_STAGE).odb]} {
    puts "slack_by_unit: FAIL, no stage database (SLACK_STAGE)"
    exit 1
}
set stage $::env(SLACK_STAGE)
set ::clock_tree_built [expr {$stage in {clock_tree global_route detail_route final eco}}]
load_stage $stage
if {[info exists ::env(SLACK_SPEF)]} {
    # Sign-off's own extraction of a routed stage, at the slow corner.
    if {![file exists $::env(SLACK_SPEF)]} {
        puts "slack_by_unit: FAIL, no $::env(SLACK_SPEF)"
        exit 1
    }
    read_spef $::env(SLACK_SPEF)
} else {
    set_routing_layers -signal $signal_layers
    estimate_parasitics -placement
}

# ENDPOINTS
# The worst path into every endpoint, sorted by unit (the top instance of
# the end, or "ports") and by class.
proc owner {pin} {
    if {[$pin is_top_level_port]} {
        return ports
    }
    lindex [split [get_full_name [$pin instance]] /.] 0
}

proc is_bank {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    expr {[get_property [get_lib_cells -of_objects [$pin instance]] name] eq $::sram_master}
}

proc is_clock_gate {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    string match *lgcp* [get_property [get_lib_cells -of_objects [$pin instance]] name]
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    puts "slack_by_unit: FAIL, no timing paths"
    exit 1
}
set table {}
set worst {}
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    if {[$start is_top_level_port]} {
        set class "input port"
    } elseif {[is_bank $start]} {
        set class "SRAM read"
    } elseif {[$end is_top_level_port]} {
        set class "output port"
    } elseif {[is_bank $end]} {
        set class "SRAM input"
    } elseif {[is_clock_gate $end]} {
        set class "clock gate"
    } elseif {[get_property $end name] in {RESET_B SET_B}} {
        set class recovery
    } elseif {[get_property $end name] in {SCD SCE}} {
        set class "scan input"
    } else {
        set class "register"
    }
    set key [list [owner $end] $class]
    if {![dict exists $table $key]} {
        dict set table $key [list 0 0 0 1e9]
    }
    lassign [dict get $table $key] count failing near least
    incr count
    if {$slack < 0} {
        incr failing
    }
    if {$slack < 0.125} {
        incr near
    }
    dict set table $key [list $count $failing $near [expr {min($least, $slack)}]]
    lappend worst [list $slack [get_full_name $start] [get_full_name $end] $class]
}

# TABLES
puts [format "slack_by_unit: %s, %d endpoints, setup at the slow corner" $stage [llength $paths]]
puts [format "slack_by_unit: %-14s %-12s %8s %8s %8s %9s" unit class endpoints "<0" "<0.125" "worst ns"]
foreach key [lsort -index 0 [dict keys $table]] {
    lassign [dict get $table $key] count failing near least
    puts [format "slack_by_unit: %-14s %-12s %8d %8d %8d %9.3f" {*}$key $count $failing $near $least]
}
set rank 0
foreach entry [lsort -real -index 0 $worst] {
    if {[incr rank] > 40} {
        break
    }
    lassign $entry slack start end class
    puts [format "slack_by_unit: worst %6.3f %-12s %s -> %s" $slack $class $start $end]
}

# WORST PATHS
# The worst of each class, in full.
foreach class {"SRAM read" register "input port" "output port" "SRAM input"} {
    foreach entry [lsort -real -index 0 $worst] {
        if {[lindex $entry 3] eq $class} {
            puts "slack_by_unit: worst path of class $class"
            report_checks -path_delay max -from [lindex $entry 1] -to [lindex $entry 2] -fields {slew cap fanout} \
                -digits 3 -format full_clock_expanded
            break
        }
    }
}
