source flow/settings.tcl
load_stage global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_flops [dict values $scan_twins]
set buffer_master [[ord::get_db] findMaster $scan_buffer]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The port that clocks a net, followed back through buffers, inverters and
# clock gates.
proc clock_source {net} {
    global clock_of
    if {[info exists clock_of($net)]} {
        return $clock_of($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set input [$driver findITerm CLK]
            if {$input eq "NULL"} {
                set input [$driver findITerm A]
            }
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set source [clock_source [$input getNet]]
            }
        }
    }
    set clock_of($net) $source
    return $source
}

# A port buffer goes on the west core edge, level with its pin.
proc place_at_edge {buffer bterm} {
    set pin_box [$bterm getBBox]
    set core_box [[ord::get_db_block] getCoreArea]
    set height [[$buffer getMaster] getHeight]
    $buffer setLocation [$core_box xMin] [expr {min(max([$pin_box yMin], [$core_box yMin]), [$core_box yMax] - $height)}]
    $buffer setPlacementStatus PLACED
}

proc scan_net {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# DOMAINS
foreach clock [lsort -unique $scan_chain_clocks] {
    set domain($clock) {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_flops} {
        continue
    }

    # A spare flop is clocked from a tie cell and joins no chain. Its name
    # rule is the floorplan check's.
    if {[string match spare_*_sdfrbp_1_* [$inst getName]]} {
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![info exists domain($clock)]} {
        error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chain"
    }
    lassign [centre $inst] x y
    lappend domain($clock) [list $inst $x $y]
}

# SCAN OUTPUT GATES
# The gates take scan_mode from behind its port buffer.
set scan_gate_master [[ord::get_db] findMaster $scan_gate]
set scan_mode_net [$block findNet scan_mode]
foreach iterm [$scan_mode_net getITerms] {
    if {[repeater_output [$iterm getInst]] ne "NULL"} {
        set scan_mode_net [[repeater_output [$iterm getInst]] getNet]
    }
}

# CHAINS
# A domain's flops are cut into bands of equal count by height, one band a
# chain, matched to the scan ports from south to north. Each chain runs east
# along the upper half of its band and back west along the lower half, in
# columns scan_column_width wide, so both of its ends lie near the west edge.
set column [expr {round($scan_column_width * $dbu)}]
foreach clock [array names domain] {
    set ports {}
    set index 0
    foreach chain_clock $scan_chain_clocks {
        if {$chain_clock eq $clock} {
            set bterm [$block findBTerm "scan_in\[$index\]"]
            lappend ports [list $index [[$bterm getBBox] yMin]]
        }
        incr index
    }
    set ports [lsort -integer -index 1 $ports]
    set flops [lsort -integer -index 2 $domain($clock)]
    set count [llength $flops]
    set chains [llength $ports]
    for {set band 0} {$band < $chains} {incr band} {
        set members [lrange $flops [expr {$band * $count / $chains}] [expr {($band + 1) * $count / $chains - 1}]]
        set half [expr {[llength $members] / 2}]
        set upper {}
        foreach entry [lrange $members $half end] {
            lassign $entry inst x y
            set step [expr {$x / $column}]
            lappend upper [list $inst $step [expr {$step % 2 ? -$y : $y}]]
        }
        set lower {}
        foreach entry [lrange $members 0 [expr {$half - 1}]] {
            lassign $entry inst x y
            set step [expr {$x / $column}]
            lappend lower [list $inst $step [expr {$step % 2 ? $y : -$y}]]
        }
        set order {}
        foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $upper]] {
            lappend order [lindex $entry 0]
        }
        foreach entry [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $lower]] {
            lappend order [lindex $entry 0]
        }

        # A chain must not end on the first flop of a synchronizer.
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [string match $sync_first_stage [string map {\\ {}} [[lindex $order $last] getName]]]} {
            set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
            incr last -1
        }

        # The scan inputs are unread in the netlist, so they got no port
        # buffer with the others. Each gets one at the core edge by its pin.
        set index [lindex $ports $band 0]
        set scan_input [$block findBTerm "scan_in\[$index\]"]
        set net [$scan_input getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_input connect $net
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_in_port_$index]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block scan_in_port_${index}_net]
        [$buffer findITerm X] connect $net
        place_at_edge $buffer $scan_input
        set position 0
        foreach inst $order {
            [$inst findITerm SCD] connect $net
            set net [scan_net [$inst findITerm Q] "scan_chain${index}_$position"]
            incr position
        }

        # The scan output is tied low in the netlist. Its port buffer, or
        # the port itself, moves from the tie cell to the last flop through
        # a gate that holds it low unless scan_mode is set, so that the
        # port stays as the RTL has it in functional use. The last flop may
        # hold an unknown value there, such as unwritten SRAM data.
        set gate [odb::dbInst_create $block $scan_gate_master scan_out_gate_$index]
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect $scan_mode_net
        set net [odb::dbNet_create $block scan_out_gate_${index}_net]
        [$gate findITerm X] connect $net
        set scan_output [$block findBTerm "scan_out\[$index\]"]
        place_at_edge $gate $scan_output
        set tie_net [$scan_output getNet]
        set driver "NULL"
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "NULL" && [$driver findITerm A] ne "NULL"} {
            set tie_net [[$driver findITerm A] getNet]
            [$driver findITerm A] disconnect
            [$driver findITerm A] connect $net
        } else {
            $scan_output disconnect
            $scan_output connect $net
        }
        if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
        puts [format "scan_stitch: chain %d on %s, %d flops" $index $clock [llength $order]]
    }
}

# SCAN ENABLE TREE
set scan_enable [$block findNet scan_en]
set loads [buffer_tree $scan_enable scan_en_tree]

# The port itself drives one buffer at the core edge beside the pin.
set buffer [odb::dbInst_create $block $buffer_master scan_en_port]
set net [odb::dbNet_create $block scan_en_port_net]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
[$buffer findITerm X] connect $net
[$buffer findITerm A] connect $scan_enable
place_at_edge $buffer [$block findBTerm scan_en]
puts "scan_stitch: scan_en drives [llength $loads] tree buffers through its port buffer"
global_connect

save_stage scan_stitch
