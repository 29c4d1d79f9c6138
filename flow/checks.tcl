source flow/settings.tcl
set mode $::env(MODE)
load_stage scan_stitch constraints/ibfb_$mode.sdc

set block [ord::get_db_block]
set faults {}

# CONSTRAINTS
# Every endpoint must be timed and every input and output must have a delay.
# A spare flop is clocked from a tie cell, so an unclocked clock pin of a
# spare flop (the floorplan check's name rule) is no fault. Any other
# warning, or any other pin that a warning lists, is one.
proc setup_faults {text} {
    set faults 0
    set warning ""
    foreach line [split $text \n] {
        if {[regexp -nocase {warning} $line]} {
            set warning $line
            if {![string match {*unclocked register/latch pins*} $line]} {
                incr faults
            }
        } elseif {[regexp {^\s+(\S+)$} $line -> pin] && [string match {*unclocked register/latch pins*} $warning]
                && ![string match {spare_*_sdfrbp_1_*/CLK} $pin]} {
            incr faults
        }
    }
    return $faults
}

with_output_to_variable text { check_setup -verbose }
puts $text
if {[setup_faults $text]} {
    lappend faults "check_setup is not clean in mode $mode"
}

# MACROS
set grid [[$block getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ne "R0"} {
        lappend faults "$name is turned to [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name is outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] == 0} {
    lappend faults "no macro found"
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
# The cells are not on legal sites yet, so the grid is checked by itself.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "$net: $message"
    }
}

foreach fault [lrange $faults 0 49] {
    puts "checks: FAIL $fault"
}
if {[llength $faults]} {
    puts "checks: [llength $faults] faults"
    exit 1
}
puts "checks: constraints of mode $mode, macros and supplies pass"
