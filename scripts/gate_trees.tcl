source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TREE BELOW EACH GATE
# Every clock gate's output net is followed through the clock buffers to
# the registers. The row gives the buffers by size, the registers, and the
# distance from the gate to the registers' centre and to the farthest one.
proc tree_below {net} {
    set buffers {}
    set sinks {}
    if {$net eq "NULL"} {
        return [list $buffers $sinks]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf* [$inst getName]]} {
            lappend buffers [[$inst getMaster] getName]
            set output NULL
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    set output [$pin getNet]
                }
            }
            lassign [tree_below $output] more_buffers more_sinks
            lappend buffers {*}$more_buffers
            lappend sinks {*}$more_sinks
        } else {
            lappend sinks $inst
        }
    }
    return [list $buffers $sinks]
}

set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    lassign [$inst getLocation] gate_x gate_y
    lassign [tree_below [[$inst findITerm GCLK] getNet]] buffers sinks
    if {[llength $sinks] == 0} {
        error "gate [$inst getName] drives no register"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        lassign [$sink getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    set farthest 0.0
    foreach sink $sinks {
        lassign [$sink getLocation] x y
        set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
    }
    set sizes {}
    foreach size [lsort -unique $buffers] {
        lappend sizes "[llength [lsearch -all $buffers $size]] [string map {sg13g2_ ""} $size]"
    }
    puts [format "gate_trees: %-48s %4d registers, centre %6.1f um, farthest %6.1f um, buffers: %s" \
        [string map {\\ ""} [$inst getName]] [llength $sinks] \
        [expr {(abs($centre_x - $gate_x) + abs($centre_y - $gate_y)) / $dbu}] [expr {$farthest / $dbu}] \
        [expr {[llength $sizes] ? [join $sizes ", "] : "none"}]]
    incr gates
}
if {$gates == 0} {
    error "no clock gate in $::env(DEF)"
}
puts "gate_trees: $gates gates"
