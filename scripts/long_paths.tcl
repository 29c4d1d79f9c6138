source flow/settings.tcl

# DESIGN
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc

# LONG PATHS
# Every register-to-register path with less than 6 ns of slack at the slow
# corner whose ends lie more than the limit apart, as the farthest pair of
# each start and end word.
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 1000.0}]
proc centre {pin} {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 6.0]
if {[llength $paths] == 0} {
    error "no timing paths found"
}
set farthest {}
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[$start is_top_level_port] || [$end is_top_level_port]} {
        continue
    }
    lassign [centre $start] start_x start_y
    lassign [centre $end] end_x end_y
    set distance [expr {abs($start_x - $end_x) + abs($start_y - $end_y)}]
    if {$distance <= $limit} {
        continue
    }
    set key "[regsub {\[\d+\].*} [get_full_name $start] {}] -> [regsub {\[\d+\].*} [get_full_name $end] {}]"
    if {![dict exists $farthest $key] || [lindex [dict get $farthest $key] 0] < $distance} {
        dict set farthest $key [list $distance [get_property $path slack] $start_x $start_y $end_x $end_y]
    }
}
puts [format "long_paths: %d paths timed, %d word pairs over %.0f um" [llength $paths] [dict size $farthest] $limit]
foreach key [lsort [dict keys $farthest]] {
    lassign [dict get $farthest $key] distance slack start_x start_y end_x end_y
    puts [format "long_paths: %-90s %6.0f um slack %6.3f ns (%.0f,%.0f to %.0f,%.0f)" \
        $key $distance $slack $start_x $start_y $end_x $end_y]
}
