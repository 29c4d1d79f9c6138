set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set keep_every 8                   ;# one TopMetal1 strap of each net in eight stays

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(DEF)
set block [ord::get_db_block]

proc top_layer {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [[$via getTopLayer] getName]
}

# A shape goes when its centre lies on a removed strap.
proc on_removed {box spans} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach span $spans {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

foreach name {VDD VSS} {
    set net [$block findNet $name]

    # STRAPS
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 $straps]
    set removed {}
    set index 0
    foreach strap $straps {
        if {$index % $keep_every} {
            lappend removed $strap
        }
        incr index
    }

    # WIRES AND VIAS
    set cut 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set layer [top_layer $box]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {$layer eq "TopMetal1" && [on_removed $box $removed]} {
                odb::dbSBox_destroy $box
                incr cut
            }
        }
    }

    # PINS
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set shapes {}
            foreach box [$bpin getBoxes] {
                if {![on_removed $box $removed]} {
                    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach shape $shapes {
                odb::dbBox_create $bpin {*}$shape
            }
            $bpin setPlacementStatus FIRM
        }
    }
    puts "weaken_grid: $name keeps [expr {[llength $straps] - [llength $removed]}] of [llength $straps] TopMetal1 straps, $cut shapes removed"
}

write_def $::env(WEAK_DEF)
