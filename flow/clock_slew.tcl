# CLOCK PIN TRANSITIONS
# The constraints bound the transition of every pin on a clock path
# (set_max_transition -clock_path), beside the bound of all pins. The
# timer's slew report holds these pins to the bound of all pins alone on
# this design: report_check_types -max_slew lists no clock pin over the
# clock-path bound. These procedures read the bound from the constraints
# and hold each clock pin's own transition to it. They need a design with
# its constraints and parasitics loaded.

# The clock-path bound of a constraints file, or of the files that it
# sources from its own folder. Exactly one such bound must be set.
proc sdc_clock_slew_limit {sdc} {
    set found {}
    set files [list $sdc]
    while {[llength $files]} {
        set files [lassign $files file]
        if {![file exists $file]} {
            error "clock_slew: no $file"
        }
        set channel [open $file]
        set text [read $channel]
        close $channel
        foreach line [split $text \n] {
            if {[regexp {^\s*set_max_transition\s+-clock_path\s+(\S+)\s} $line -> value]} {
                lappend found [list $file $value]
            }
            if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
                lappend files [file join [file dirname $file] $name]
            }
        }
    }
    if {[llength $found] != 1} {
        error "clock_slew: [llength $found] clock-path transition bounds in $sdc and the files it sources"
    }
    set value [lindex $found 0 1]
    if {![string is double -strict $value] || $value <= 0} {
        error "clock_slew: the clock-path transition bound '$value' is not a positive number"
    }
    return $value
}

# Every pin on a clock path, that is every pin that a clock reaches as a
# clock, with its largest rising or falling transition at the loaded
# corners, as {pin ns}, the largest first.
proc clock_pin_slews {} {
    set slews {}
    foreach pin [get_pins -hierarchical *] {
        if {![llength [get_property $pin clocks]]} {
            continue
        }
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
            error "clock_slew: no transition at [get_full_name $pin]"
        }
        lappend slews [list [get_full_name $pin] [expr {max($rise, $fall)}]]
    }
    if {![llength $slews]} {
        error "clock_slew: no pin on a clock path"
    }
    return [lsort -real -decreasing -index 1 $slews]
}
