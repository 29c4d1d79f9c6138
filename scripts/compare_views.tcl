set corner $::env(CORNER)
set side $::env(SIDE)

# REPORT READING
# Every line of the report must be one known here, so that a changed report
# stops the check instead of passing it.
proc path_reports {port args} {
    with_output_to_variable text [list report_checks {*}$args -format full -digits 6]
    set reports {}
    set path {}
    set section header
    foreach line [split $text \n] {
        set trimmed [string trim $line]
        if {$trimmed eq ""} {
            if {$section eq "arrival" && [dict exists $path arrival]} {
                set section required
            }
            continue
        }
        if {$trimmed eq "No paths found." || [regexp {^-+$} $trimmed] || [regexp {^\(.*\)$} $trimmed]
            || [regexp {^Delay\s+Time\s+Description$} $trimmed] || [regexp {^\[WARNING STA-1010\]} $trimmed]} {
            continue
        }
        if {[regexp {^Startpoint: } $trimmed]} {
            if {[dict size $path]} {
                lappend reports $path
            }
            set path {}
            set section header
            continue
        }
        if {[regexp {^(Endpoint|Path Group|Path Type): } $trimmed]} {
            set section arrival
            continue
        }
        if {![regexp {^(?:-?\d+\.\d+\s+)?(-?\d+\.\d+)\s+(?:[v^]\s+)?(.*)$} $trimmed -> time what]} {
            error "compare_views: unparsed report line: $line"
        }
        switch -regexp -matchvar match -- $what {
            {^clock \S+ \((rise|fall) edge\)$} -
            {^(max|min)_delay$} {
                set key [expr {$section eq "arrival" ? "launch" : "edge"}]
                if {![dict exists $path $key]} {
                    dict set path $key $time
                    if {$key eq "edge" && $what eq "max_delay"} {
                        dict set path bound $time
                    }
                }
            }
            {^data arrival time$} {
                if {![dict exists $path arrival]} {
                    dict set path arrival $time
                }
            }
            {^slack \((MET|VIOLATED)\)$} {
                dict set path slack $time
            }
            {^(\S+) \(in\)$} {
                if {[lindex $match 1] eq $port} {
                    dict set path port_arrival $time
                }
            }
            {^clock network delay \((propagated|ideal)\)$} -
            {^clock source latency$} {
                if {$section eq "required"} {
                    dict set path capture_latency $time
                }
            }
            {^clock uncertainty$} -
            {^clock reconvergence pessimism$} -
            {^(input|output) external delay$} -
            {^library (setup|hold|recovery|removal) time$} -
            {^data required time$} -
            {^\S+ \(\S+\)$} {
            }
            default {
                error "compare_views: unparsed report line: $line"
            }
        }
    }
    if {[dict size $path]} {
        lappend reports $path
    }
    foreach path $reports {
        foreach key {edge slack} {
            if {![dict exists $path $key]} {
                error "compare_views: a path of report_checks $args has no $key"
            }
        }
    }

    # Capture clock of latency-free bounds
    # The clock arrival at the capturing register is read from the path end of
    # a set_max_delay -ignore_clock_latency bound, because the view writes such
    # a bound as a setup arc less that arrival. It is the capture arrival of
    # the check, so it carries the early derate.
    if {$::side ne "flat"} {
        return $reports
    }
    set latency_free [lmap path $reports {expr {[dict exists $path bound] && ![dict exists $path capture_latency]}}]
    if {[lsearch $latency_free 1] < 0} {
        return $reports
    }
    set ends [find_timing_paths {*}$args]
    if {[llength $ends] != [llength $reports]} {
        error "compare_views: report_checks $args gives [llength $reports] paths and find_timing_paths [llength $ends]"
    }
    set read {}
    foreach path $reports end $ends free $latency_free {
        if {abs([get_property $end slack] - [dict get $path slack]) > 1e-5 || [$end is_path_delay] != [dict exists $path bound]} {
            error "compare_views: report_checks $args and find_timing_paths disagree on a path"
        }
        set clock_path [$end target_clk_path]
        if {$free && $clock_path ne "NULL"} {
            set clock_pin [$clock_path pin]
            if {[get_property $clock_pin is_register_clock]} {
                dict set path capture_pin [get_full_name $clock_pin]
                dict set path capture_arrival [get_property $clock_path arrival]
            }
        }
        lappend read $path
    }
    return $read
}

# Liberty group from its keyword
proc braced {text start} {
    set depth 0
    for {set at [string first "\{" $text $start]} {$at >= 0 && $at < [string length $text]} {incr at} {
        switch -- [string index $text $at] {
            "\{" {
                incr depth
            }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return [string range $text $start $at]
                }
            }
        }
    }
    error "compare_views: unbalanced braces after [string range $text $start [expr {$start + 40}]]"
}

# Linear table lookup
proc table_value {index values x} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set segment 0
    while {$segment < [llength $index] - 2 && $x > [lindex $index $segment+1]} {
        incr segment
    }
    lassign [lrange $index $segment $segment+1] x0 x1
    lassign [lrange $values $segment $segment+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# FLAT BLOCK
if {$side eq "flat"} {
    source flow/settings.tcl
    set_thread_count 4
    foreach lef $lef_files {
        read_lef $lef
    }
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
    read_def $::env(ROUTED_DEF)
    read_spef $::env(VIEWS_SPEF)

    # Wrapper netlist
    set buses {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output}} {
            continue
        }
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend buses [list $bus $direction] $bit
        } else {
            dict set buses [list $name $direction] {}
        }
    }
    set declarations {}
    set connections {}
    dict for {key bits} $buses {
        lassign $key name direction
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        lappend declarations "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    set file [open $::env(WRAPPER) w]
    puts $file "module ibfb_wrapper ([join [lmap key [dict keys $buses] {lindex $key 0}] {, }]);"
    puts $file [join $declarations \n]
    puts $file "  ibfb block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
}

# VIEW IN ITS WRAPPER
if {$side eq "view"} {
    read_liberty $::env(VIEWS_LIB)
    read_verilog $::env(WRAPPER)
    link_design ibfb_wrapper
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# PORTS
set results [open $::env(RESULTS) w]
set clocks [lmap clock [get_clocks *] {get_name $clock}]
set clock_ports {}
foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    if {$side eq "view" && [llength [get_pins -quiet block/$name]] == 0} {
        puts $results "missing\t$name"
        continue
    }
    puts $results "port\t$name\t$direction"
    if {$direction eq "input" && $name ni $clock_ports} {
        lappend inputs $name
    } elseif {$direction eq "output"} {
        lappend outputs $name
    }
}

if {$side eq "view"} {
    set view_pins [lmap pin [get_lib_pins */ibfb/*] {get_name $pin}]
    set buses {}
    foreach name $view_pins {
        if {[regexp {^(\w+)\[\d+\]$} $name -> bus]} {
            dict set buses $bus 1
        }
    }
    foreach name $view_pins {
        if {![dict exists $buses $name] && [llength [get_ports -quiet $name]] == 0} {
            puts $results "extra\t$name"
        }
    }
}

# PORT FIGURES
# Both sides read the same SDC, so clocks, uncertainty, derates, port delays,
# loads and the zero input transition are equal, and setup, hold and clock to
# output are taken from the clock edge at the clock port. The view's checks
# hold the derates without the uncertainty and its clock-to-output arcs are
# nominal, so the SDC adds to each what it adds to the flat paths.
set output_figures [dict get {slow {latest max} fast {latest max earliest min}} $corner]
foreach clock $clocks {
    # Inputs captured by the clock
    foreach port $inputs {
        foreach {figure delay} {setup max hold min} {
            set worst {}
            foreach path [path_reports $port -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay] {
                if {![dict exists $path port_arrival]} {
                    error "compare_views: a $delay path from $port does not show the port"
                }
                if {$figure eq "setup"} {
                    set value [expr {[dict get $path edge] - [dict get $path port_arrival] - [dict get $path slack]}]
                } else {
                    set value [expr {[dict get $path port_arrival] - [dict get $path slack] - [dict get $path edge]}]
                }
                if {$worst eq "" || $value > $worst} {
                    set worst $value
                    set worst_path $path
                }
            }
            if {$worst eq ""} {
                continue
            }
            puts $results [format "%s\t%s\t%s\t%.6f" $figure $port $clock $worst]

            # Worst path bounded without clock latency
            if {$side eq "flat" && [dict exists $worst_path bound] && ![dict exists $worst_path capture_latency]} {
                if {[dict exists $worst_path capture_arrival]} {
                    set arrival [format %.6f [dict get $worst_path capture_arrival]]
                    puts $results [join [list bound $figure $port $clock [dict get $worst_path capture_pin] $arrival] \t]
                } else {
                    puts $results [join [list bound $figure $port $clock unread unread] \t]
                }
            }
        }
    }

    # Outputs launched by the clock
    foreach port $outputs {
        foreach {figure delay} $output_figures {
            set worst {}
            foreach path [path_reports $port -from [get_clocks $clock] -to [get_ports $port] -path_delay $delay] {
                foreach key {launch arrival} {
                    if {![dict exists $path $key]} {
                        error "compare_views: a $delay path to $port has no $key"
                    }
                }
                set value [expr {[dict get $path arrival] - [dict get $path launch]}]
                if {$worst eq ""} {
                    set worst $value
                } else {
                    set worst [expr {$delay eq "max" ? max($worst, $value) : min($worst, $value)}]
                }
            }
            if {$worst ne ""} {
                puts $results [format "%s\t%s\t%s\t%.6f" $figure $port $clock $worst]
            }
        }
    }
}

# INSERTION DELAY
# The view takes the rising clock's insertion delay over every clock sink,
# the banks included, and without the derates, so the flat latency is read
# from report_clock_latency with the derates unset.
if {$side eq "flat"} {
    unset_timing_derate
    foreach clock $clocks {
        with_output_to_variable text [list report_clock_latency -clock $clock -digits 6]
        if {![regexp {rise -> rise\n(.*?)\n\n} "$text\n\n" -> table]
            || ![regexp -line {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+latency$} $table -> earliest latest]} {
            error "compare_views: report_clock_latency of $clock gives no rising latency"
        }
        puts $results [format "insertion min\t%s\t%s\t%.6f" $clock $clock $earliest]
        puts $results [format "insertion max\t%s\t%s\t%.6f" $clock $clock $latest]
    }
}

if {$side eq "view"} {
    set file [open $::env(VIEWS_LIB)]
    set liberty [read $file]
    close $file
    foreach clock $clocks {
        if {![regexp -indices "\\mpin\\s*\\(\\s*\"?$clock\"?\\s*\\)" $liberty found]} {
            error "compare_views: $::env(VIEWS_LIB) has no pin $clock"
        }
        set pin [braced $liberty [lindex $found 0]]
        set at 0
        while {[set at [string first "timing()" $pin $at]] >= 0} {
            set group [braced $pin $at]
            incr at [string length $group]
            if {![regexp {timing_type : (min|max)_clock_tree_path;} $group -> kind]} {
                continue
            }
            if {![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $group -> template values]} {
                error "compare_views: the $kind clock tree path of $clock has no rising table"
            }
            set index 0
            if {$template ne "scalar"} {
                set start [string first "lu_table_template($template)" $liberty]
                if {$start < 0 || ![regexp {index_1\("([^"]*)"\)} [braced $liberty $start] -> index]} {
                    error "compare_views: no index for the table template $template"
                }
            }
            set transition [get_property [get_pins block/$clock] slew_${kind}_rise]
            set value [table_value [split $index ,] [split $values ,] $transition]
            puts $results [format "insertion %s\t%s\t%s\t%.6f" $kind $clock $clock $value]
        }
    }
}

puts $results "end"
close $results
