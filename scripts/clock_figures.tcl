source flow/settings.tcl
source flow/clock_slew.tcl

proc verdict {text code} {
    puts "clock_figures: $text"
    exit $code
}

# INPUTS
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow fast}} {
    verdict "FAIL, CORNER must be slow or fast" 1
}
set corner $::env(CORNER)
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/flow/eco.def"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/handoff/ibfb_$corner.spef"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/checks/clock_figures_$corner.rpt"}]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : $clock_skew_limit}]
if {![string is double -strict $limit] || $limit <= 0} {
    verdict "FAIL, LIMIT '$limit' is not a positive number of ns" 1
}
set libs [set ${corner}_libs]
foreach file [concat $lef_files $libs [list $def_file $spef_file $func_sdc]] {
    if {![file exists $file] || [file size $file] == 0} {
        verdict "FAIL, no $file" 1
    }
}

# ROUTED LAYOUT
# Only this corner's libraries are loaded. With both corners in one session
# the delays of one take the other's values.
set_thread_count 4
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $spef_file

# PARASITICS
# A driver that the SPEF leaves out is timed without its wire, so any
# unannotated driver in a clock tree stops the figures.
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set annotation [split $text \n]
set first [lsearch -regexp $annotation {Found \d+ unannotated drivers}]
if {$first < 0} {
    verdict "FAIL, the parasitic annotation report could not be read" 1
}
set bare {}
foreach line [lrange $annotation $first+1 end] {
    set name [string trim $line]
    if {[string match Found* $name]} {
        break
    }
    if {$name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[string map {\\ {}} $name] in $clock_ports || ([llength $pin] && [get_property $pin clocks] ne "")} {
        lappend bare [string map {\\ {}} $name]
    }
}
if {[llength $bare]} {
    verdict "FAIL, $spef_file leaves [llength $bare] clock drivers unannotated: [lrange $bare 0 4]" 1
}

# SINKS
set sinks {}
set owner {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set sinks $name {}
    foreach timing {-edge_triggered -level_sensitive} kind {flop latch} {
        foreach pin [all_registers -clock $clock $timing -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_clock_gate]} {
                continue
            }
            set pin_name [get_full_name $pin]
            if {[dict exists $owner $pin_name]} {
                verdict "FAIL, $pin_name is clocked by both [dict get $owner $pin_name] and $name" 1
            }
            dict set owner $pin_name $name
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                verdict "FAIL, no rising arrival of $name at $pin_name" 1
            }
            set sink_kind [expr {[get_property $cell is_memory] ? "sram" : $kind}]
            dict lappend sinks $name [list $sink_kind $pin_name $early $late]
        }
    }
}

# Every bank clocked
set banks [llength [get_cells -quiet -filter "is_memory == 1" *]]
set clocked_banks [llength [lsearch -all -index 0 [concat {*}[dict values $sinks]] sram]]
if {$clocked_banks != $banks} {
    verdict "FAIL, only $clocked_banks of the $banks SRAM banks have a clock" 1
}

# FIGURES
# Arrivals count from the clock edge at the port, so they include the
# driving cell that the constraints put on the port. Skew is the larger of
# the spread of the latest and of the earliest arrivals, so the derate
# between early and late, which timing already carries, is not counted.
proc figures {sinks} {
    set earliest [lmap sink $sinks {lindex $sink 2}]
    set latest [lmap sink $sinks {lindex $sink 3}]
    set middle [lmap early $earliest late $latest {expr {($early + $late) / 2}}]
    set spread_early [expr {[tcl::mathfunc::max {*}$earliest] - [tcl::mathfunc::min {*}$earliest]}]
    set spread_late [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$latest]}]
    list [tcl::mathfunc::min {*}$earliest] \
        [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] \
        [tcl::mathfunc::max {*}$latest] \
        [expr {max($spread_early, $spread_late)}]
}

# The limit holds the flops of each clock alone. The tree clocks the SRAM
# banks early on purpose, ahead of their read-data registers, so the banks
# are given as their offset from the flops instead.
set lines {}
set offsets {}
set failures {}
dict for {name clock_sinks} $sinks {
    if {![llength $clock_sinks]} {
        lappend failures "$name has no sinks"
        continue
    }
    set flops [lsearch -all -inline -index 0 $clock_sinks flop]
    if {![llength $flops]} {
        lappend failures "$name clocks no flop"
        continue
    }
    lassign [figures $clock_sinks] insertion_min insertion_mean insertion_max skew
    lassign [figures $flops] - flop_mean - flop_skew

    # SRAM offsets
    set bank_offsets {}
    foreach sink [lsearch -all -inline -index 0 $clock_sinks sram] {
        lassign $sink - pin_name early late
        set offset [expr {($early + $late) / 2 - $flop_mean}]
        lappend bank_offsets $offset
        lappend offsets [format "clock_figures: %s %s %s %.3f ns from the mean flop arrival" \
            $corner $name $pin_name $offset]
    }
    set sram none
    if {[llength $bank_offsets]} {
        set sram [format "%.3f/%.3f ns" [tcl::mathfunc::min {*}$bank_offsets] [tcl::mathfunc::max {*}$bank_offsets]]
    }

    set state PASS
    if {$flop_skew > $limit} {
        set state FAIL
        lappend failures [format "%s flop skew %.3f ns over %.3f ns" $name $flop_skew $limit]
    }
    lappend lines [format "clock_figures: %s %s sinks %d (flops %d) insertion %.3f/%.3f/%.3f ns skew %.3f ns (flops %.3f) sram %s %s" \
        $corner $name [llength $clock_sinks] [llength $flops] \
        $insertion_min $insertion_mean $insertion_max $skew $flop_skew $sram $state]
}

# CLOCK PIN TRANSITIONS
# Every pin on a clock path within the constraints' clock-path bound at
# this corner (flow/clock_slew.tcl).
if {[catch {sdc_clock_slew_limit $func_sdc} slew_limit]} {
    verdict "FAIL, $slew_limit" 1
}
if {[catch {clock_pin_slews} pin_slews]} {
    verdict "FAIL, $pin_slews" 1
}
set slews_over {}
foreach entry $pin_slews {
    if {[lindex $entry 1] > $slew_limit} {
        lappend slews_over $entry
    }
}
lassign [lindex $pin_slews 0] worst_slew_pin worst_slew
lappend lines [format "clock_figures: %s clock pins %d, worst transition %.4f ns at %s, %d over %.3f ns %s" \
    $corner [llength $pin_slews] $worst_slew $worst_slew_pin [llength $slews_over] $slew_limit \
    [expr {[llength $slews_over] ? "FAIL" : "PASS"}]]
foreach entry $slews_over {
    lappend lines [format "clock_figures: %s %s transition %.4f ns over %.3f ns" $corner {*}$entry $slew_limit]
}
if {[llength $slews_over]} {
    lappend failures [format "%d clock pins over the %.3f ns clock-path transition, worst %s %.4f ns" \
        [llength $slews_over] $slew_limit $worst_slew_pin $worst_slew]
}

# REPORT
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "clock_figures: $corner corner, $def_file, $spef_file, flop skew limit $limit ns"
foreach line [concat $lines $offsets] {
    puts $report $line
}
# Port nets
foreach port $clock_ports {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        puts $report [format "clock_figures: %s port %s reaches %s at %.3f/%.3f ns" $corner $port \
            [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
}
# Every sink
puts $report "\nclock\tkind\tearliest_ns\tlatest_ns\tpin"
dict for {name clock_sinks} $sinks {
    foreach sink [lsort -real -index 3 $clock_sinks] {
        lassign $sink kind pin_name early late
        puts $report [format "%s\t%s\t%.4f\t%.4f\t%s" $name $kind $early $late $pin_name]
    }
}
close $report

# VERDICT
foreach line [concat $lines $offsets] {
    puts $line
}
if {[llength $failures]} {
    verdict "FAIL, [join $failures {, }]" 1
}
verdict [format "PASS, the flop skew of every clock within %.3f ns and every clock pin's transition within %.3f ns at the %s corner" \
    $limit $slew_limit $corner] 0
