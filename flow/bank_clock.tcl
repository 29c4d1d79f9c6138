# BANK CLOCKS
# Sourced by the clock-tree stage ahead of the tree, at a level that names
# a bank clock buffer. Each bank gets one such buffer at the centre of its
# pin registers, driving the macro's A_CLK and the clock pins of those
# registers. The tree is then built above that buffer and below it, so
# that the macro and its registers part only below the buffer, and the
# derates of the clock paths that they do not share stay small.
source flow/bank_registers.tcl

# The registers at a bank's pins, found as the site step finds them.
proc bank_clock_registers {bank} {
    set registers {}
    foreach iterm [$bank getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set toward [expr {[$mterm getIoType] eq "OUTPUT" ? "loads" : "driver"}]
        foreach inst [pin_registers [$iterm getNet] $toward 2] {
            dict set registers [$inst getName] $inst
        }
    }
    return [dict values $registers]
}

# The cells from a clock pin up to the clock's port, nearest first.
proc clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        lappend path [$driver getName]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $path
}

# The bank macros by name, in order.
proc bank_clock_banks {} {
    global sram_master
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            dict set banks [$inst getName] $inst
        }
    }
    if {[dict size $banks] == 0} {
        error "bank_clock: no $sram_master in the design"
    }
    return [lmap name [lsort -dictionary [dict keys $banks]] {dict get $banks $name}]
}

# The nets at and below a clock buffer's output as {net height loads},
# where height counts the repeaters from the net down to its registers: 0
# for a leaf net, which drives registers and no repeater.
proc clock_nets_below {net} {
    set nets {}
    set loads 0
    set height 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        set output [repeater_output [$iterm getInst]]
        if {$output ne "NULL"} {
            set below [clock_nets_below [$output getNet]]
            set height [expr {max($height, [lindex $below 0 1] + 1)}]
            lappend nets {*}$below
        }
    }
    return [linsert $nets 0 [list $net $height $loads]]
}

# After the tree: each macro's clock pin joins the net below its bank
# buffer that lies bank_clock_level repeaters above the registers (0, a
# leaf net) and whose driver is nearest to the pin, among those with room
# under the fanout limit. Prints the cells from the buffer down to the macro, and
# the most down to a register.
proc bank_clock_attach {} {
    global bank_clock_buffers bank_clock_nets clock_fanout bank_clock_level
    set block [ord::get_db_block]
    foreach bank [bank_clock_banks] buffer_name $bank_clock_buffers net_name $bank_clock_nets {
        set clock_iterm [$bank findITerm A_CLK]
        set pin_box [$clock_iterm getBBox]
        set best ""
        foreach candidate [clock_nets_below [$block findNet $net_name]] {
            lassign $candidate net height loads
            if {$height != $bank_clock_level || $loads >= $clock_fanout} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set box [[$iterm getInst] getBBox]
                }
            }
            set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $net $distance]
            }
        }
        if {$best eq ""} {
            error "bank_clock: no net $bank_clock_level above the registers below $buffer_name has room for\
                the clock pin of [$bank getName]"
        }
        $clock_iterm connect [lindex $best 0]
        set macro_levels [lsearch -exact [clock_path $clock_iterm] $buffer_name]
        set register_levels {}
        set outside 0
        set registers [bank_clock_registers $bank]
        foreach inst $registers {
            set levels [lsearch -exact [clock_path [$inst findITerm CLK]] $buffer_name]
            if {$levels < 0} {
                incr outside
            }
            lappend register_levels $levels
        }
        puts [format "bank_clock: %s on %s, %d cells below %s; its %d registers %d to %d cells below it" \
            [string map {\\ {}} [$bank getName]] [[lindex $best 0] getName] $macro_levels \
            [string map {\\ {}} $buffer_name] [llength $registers] \
            [tcl::mathfunc::min {*}$register_levels] [tcl::mathfunc::max {*}$register_levels]]
        if {$macro_levels < 0 || $outside > 0} {
            error "bank_clock: [$bank getName] or $outside of its registers do not lie behind $buffer_name"
        }
    }
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set bank_clock_buffers {}
set bank_clock_nets {}
set index 0
foreach bank [bank_clock_banks] {
    set clock_net [[$bank findITerm A_CLK] getNet]

    # Only registers on the macro's own clock net move under the buffer.
    # The macro's clock pin leaves the net until the tree is built.
    set pins {}
    set x 0
    set y 0
    set other 0
    set registers [bank_clock_registers $bank]
    foreach inst $registers {
        if {[[$inst findITerm CLK] getNet] ne $clock_net} {
            incr other
            continue
        }
        lappend pins {*}[get_pins "[$inst getName]/CLK"]
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $pins]
    if {$count != [llength $registers] || $count == 0} {
        error "bank_clock: [$bank getName] has $count registers on its clock net [$clock_net getName] and $other on others"
    }
    set location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
    insert_buffer -buffer_cell $bank_clock_buffer -load_pins $pins -location $location \
        -buffer_name bank_clock_${index}_ -net_name bank_clock_${index}_
    set net [[[lindex $registers 0] findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend bank_clock_buffers [[$iterm getInst] getName]
        }
    }
    lappend bank_clock_nets [$net getName]
    [$bank findITerm A_CLK] disconnect
    puts [format "bank_clock: %s has %d registers behind %s at (%.2f, %.2f) um" \
        [string map {\\ {}} [$bank getName]] $count [lindex $bank_clock_buffers end] {*}$location]
    incr index
}
detailed_placement

# The tree builder must copy no bank buffer, or it shares the registers out
# among the copies. The layout tool's option for that stands with the
# tools; without it the check after the tree stops the stage.
if {[info exists ::env(LAYOUT_BANK_CLOCK_OPTIONS)]} {
    source $::env(LAYOUT_BANK_CLOCK_OPTIONS)
}
