# METAL-ONLY CHANGE OF A RELEASED LAYOUT
# The routed database of a release is rewired in metal and vias alone:
# - the second stage of the port's copy of the core reset is cleared by the
#   port's own reset, so that it samples the first stage and the copy
#   changes only on reg_clk edges;
# - INFO's metal revision steps, either by a new decode on spare cells
#   (METAL_REVISION "set BIT") or by moving release 1.3's decode to another
#   bit of the read register (METAL_REVISION "move FROM TO");
# - each clock net that METAL_CLOCK_NETS lists is driven through a spare
#   buffer.
# METAL_START names the start database without its extension, METAL_OUT the
# new one; the level's settings come from LEVEL_SETTINGS.
source flow/settings.tcl
source flow/eco_steps.tcl
source flow/metal_edit.tcl
set ::clock_tree_built 1

# ROUTING
# The changed nets are routed on Metal2 to Metal4, below the power grid's
# layers. Every other net with wire on those layers is held as it is.
set metal_route_layers Metal2-Metal4
set metal_fixed_layers {Metal5 TopMetal1 TopMetal2}
set metal_max_fanout 8
set metal_decode_levels 3

proc route_nets_on_layers {names layers} {
    error "metal: the layout tool in use sets no layer range for single nets"
}
if {[info exists ::env(LAYOUT_ECO_OPTIONS)]} {
    source $::env(LAYOUT_ECO_OPTIONS)
}

set start $::env(METAL_START)
set out $::env(METAL_OUT)
set revision $::env(METAL_REVISION)
set stage [file tail $out]
set flow_dir [file dirname $start]
load_stage [file tail $start] $flow_sdc {slow fast}
set flow_dir [file dirname $out]
set report_dir $flow_dir/reports
file mkdir $report_dir

set block [ord::get_db_block]
set start_cells [eco_start_cells]
set start_wires [wire_state]
set_routing_layers -signal $metal_route_layers
global_route -start_incremental

set used_clusters {}
set used_spares {}
set left_ties {}
set touched {}

# CORE RESET COPY
# The second stage leaves the core reset's tree for the nearest leaf of the
# port reset's tree that can take a load. The port reset's tree is the one
# that clears reg_ack.
set copy_stage [register u_core_reset_copy.stage2]
set copy_pin [pin_place [$copy_stage findITerm RESET_B]]
set core_net [[$copy_stage findITerm RESET_B] getNet]
set port_root [tree_root [[[register u_regport.reg_ack] findITerm RESET_B] getNet]]
if {[tree_root $core_net] eq $port_root} {
    error "metal: [$copy_stage getName] is already on the port reset's tree"
}
set leaves {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL" || [dict exists $leaves [$net getName]]} {
        continue
    }
    if {[tree_root $net] eq $port_root && [free_net $net]} {
        dict set leaves [$net getName] [list [distance [pin_place $pin] $copy_pin] $net]
    }
}
if {[dict size $leaves] == 0} {
    error "metal: no leaf of the port reset's tree can take a load"
}
lassign [lindex [lsort -integer -index 0 [dict values $leaves]] 0] cost port_net
puts "metal: [$copy_stage getName] RESET_B from [$core_net getName] to [$port_net getName] of [$port_root getName],\
    [microns $cost] um away"
join_pin $copy_stage RESET_B $port_net

# INFO REVISION
proc move_revision {from to} {
    set old_register [register "u_regport.core_read_data\[$from\]"]
    set new_register [register "u_regport.core_read_data\[$to\]"]
    set revision_net [[$old_register findITerm D] getNet]
    set output [[driver $revision_net] getInst]
    set merge [[driver [[$output findITerm A] getNet]] getInst]
    if {[[$merge getMaster] getName] ne "sg13g2_a21oi_1" || [[$output getMaster] getName] ne "sg13g2_inv_2"} {
        error "metal: [$revision_net getName] is no decode of the revision"
    }
    set old_hold [[$merge findITerm B1] getNet]
    read_hold $old_register $old_hold
    lassign [read_hold $new_register] new_hold
    foreach net [list $old_hold $new_hold $revision_net] {
        if {![free_net $net]} {
            error "metal: [$net getName] can take no load"
        }
    }
    join_pin $old_register D $old_hold
    join_pin $merge B1 $new_hold
    join_pin $new_register D $revision_net
    puts "metal: revision bit $from to bit $to by [$merge getName] and [$output getName]"
}

# access_start, request_sync & ~core_acknowledge & ~commit_wait, as the
# free net nearest to a point among those that carry it within a few
# levels of the three registers.
proc access_start {point} {
    global metal_decode_levels
    set sources [lmap name {u_regport.u_request_sync.stage2 u_regport.core_acknowledge u_regport.commit_wait} {
        [[register $name] findITerm Q] getNet
    }]
    set reached $sources
    set frontier $sources
    for {set level 0} {$level < $metal_decode_levels} {incr level} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential]} {
                    continue
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [set load [$output getNet]] ne "NULL" && $load ni $reached} {
                        lappend reached $load
                        lappend next $load
                    }
                }
            }
        }
        set frontier $next
    }
    set best ""
    foreach net $reached {
        if {[net_table $net $sources [expr {$metal_decode_levels + 1}]] eq {0 1 0 0 0 0 0 0} && [free_net $net]} {
            set cost [distance [pin_place [driver $net]] $point]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net]
            }
        }
    }
    if {$best eq ""} {
        error "metal: no free net carries access_start"
    }
    return [lindex $best 1]
}

# A new decode of address 0xF with access_start, ORed into the D net of the
# read register's bit, from the fewest spares near it. Outside an access
# that net holds the register, and at an INFO read it carries the bit's
# value, 0 before the change.
proc set_revision {bit} {
    global metal_decode_levels cells nand_kinds
    set read_register [register "u_regport.core_read_data\[$bit\]"]
    set read_pin [pin_place [$read_register findITerm D]]
    set hold_net [[$read_register findITerm D] getNet]
    set access_net [access_start $read_pin]
    puts "metal: read register D [$hold_net getName], access_start [$access_net getName]"

    # Nets below the address registers that carry a product of address bits
    # or its complement, with the bits as a mask, bit 0 the lowest.
    set address_nets {}
    foreach address_bit {0 1 2 3} {
        lappend address_nets [[[register "u_regport.held_address\[$address_bit\]"] findITerm Q] getNet]
    }
    set reached $address_nets
    set frontier $address_nets
    for {set level 0} {$level < $metal_decode_levels} {incr level} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential]} {
                    continue
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [set load [$output getNet]] ne "NULL" && $load ni $reached} {
                        lappend reached $load
                        lappend next $load
                    }
                }
            }
        }
        set frontier $next
    }
    set products {}
    set complements {}
    foreach net $reached {
        set table [net_table $net $address_nets [expr {$metal_decode_levels + 1}]]
        if {$table eq "" || ![free_net $net]} {
            continue
        }
        set cost [distance [pin_place [driver $net]] $read_pin]
        for {set mask 1} {$mask < 16} {incr mask} {
            set product [lmap code {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {expr {($code & $mask) == $mask}}]
            if {$product eq $table} {
                lappend products [list $net $mask $cost]
            } elseif {[lmap value $product {expr {!$value}}] eq $table} {
                lappend complements [list $net $mask $cost]
            }
        }
    }

    # A term is a complemented product: a net that carries one, or a NAND2
    # of two product nets. The decode is a product net of all four bits, an
    # inverter on one term of all four, or a NOR2 of two terms that cover
    # them; the fewest spares win, then the nearest nets.
    set terms {}
    foreach item $complements {
        lassign $item net mask cost
        lappend terms [list 0 $mask $cost [list $net]]
    }
    foreach first $products {
        foreach second $products {
            lassign $first first_net first_mask first_cost
            lassign $second second_net second_mask second_cost
            if {$first_net ne $second_net && [$first_net getName] < [$second_net getName]} {
                lappend terms [list 1 [expr {$first_mask | $second_mask}] [expr {$first_cost + $second_cost}] \
                    [list $first_net $second_net]]
            }
        }
    }
    set decodes {}
    foreach item $products {
        lassign $item net mask cost
        if {$mask == 15} {
            lappend decodes [list 0 $cost [list $item]]
        }
    }
    foreach term $terms {
        lassign $term gates mask cost nets
        if {$mask == 15 && [room $nets]} {
            lappend decodes [list [expr {$gates + 1}] $cost [list $term]]
        }
    }
    foreach first $terms {
        foreach second $terms {
            lassign $first first_gates first_mask first_cost first_nets
            lassign $second second_gates second_mask second_cost second_nets
            if {($first_mask | $second_mask) == 15 && $first_nets ne $second_nets
                    && [room [concat $first_nets $second_nets]]} {
                lappend decodes [list [expr {$first_gates + $second_gates + 1}] [expr {$first_cost + $second_cost}] \
                    [list $first $second]]
            }
        }
    }
    if {[llength $decodes] == 0} {
        error "metal: no free nets decode address 0xF"
    }
    lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $decodes]] 0] gates _ parts

    # The spares of the decode, the merge and the output, in one cluster.
    set kinds {}
    set nand_kinds {nand2_1_0 nand2_1_1}
    foreach part $parts {
        if {[llength $part] == 4 && [lindex $part 0] == 1} {
            lappend kinds [lindex $nand_kinds 0]
            set nand_kinds [lrange $nand_kinds 1 end]
        }
    }
    if {[llength $parts] == 2} {
        lappend kinds nor2_1_0
    } elseif {[llength [lindex $parts 0]] == 4} {
        lappend kinds inv_2_1
    }
    lappend kinds a21oi_1_0 inv_2_0
    set points [list $read_pin [pin_place [driver $access_net]]]
    foreach part $parts {
        foreach net [part_nets $part] {
            lappend points [pin_place [driver $net]]
        }
    }
    set cells [nearest_cluster [centre $points] $kinds]
    foreach kind $kinds {
        take_spare [dict get $cells $kind]
    }
    set nand_kinds {nand2_1_0 nand2_1_1}
    if {[llength $parts] == 2} {
        set decode [dict get $cells nor2_1_0]
        join_pin $decode A [term_net [lindex $parts 0] metal_info_upper]
        join_pin $decode B [term_net [lindex $parts 1] metal_info_lower]
        join_pin $decode Y [set decode_net [new_net metal_info_select]]
    } elseif {[llength [lindex $parts 0]] == 4} {
        set decode [dict get $cells inv_2_1]
        join_pin $decode A [term_net [lindex $parts 0] metal_info_select_n]
        join_pin $decode Y [set decode_net [new_net metal_info_select]]
    } else {
        set decode_net [lindex $parts 0 0]
    }
    puts "metal: decode from [join [lmap part $parts {join [lmap net [part_nets $part] {$net getName}] +}] {, }]\
        with $gates gates"

    set merge [dict get $cells a21oi_1_0]
    set output [dict get $cells inv_2_0]
    join_pin $merge A1 $decode_net
    join_pin $merge A2 $access_net
    join_pin $merge B1 $hold_net
    join_pin $merge Y [new_net metal_read_revision_n]
    join_pin $output A [[$merge findITerm Y] getNet]
    join_pin $output Y [new_net metal_read_revision]
    join_pin $read_register D [[$output findITerm Y] getNet]
}

proc part_nets {part} {
    if {[llength $part] == 4} {
        return [lindex $part 3]
    }
    return [list [lindex $part 0]]
}

# A term's net: the complemented product itself, or a NAND2's output.
proc term_net {term name} {
    global cells nand_kinds
    lassign $term gates mask cost nets
    if {$gates == 0} {
        return [lindex $nets 0]
    }
    set nand [dict get $cells [lindex $nand_kinds 0]]
    set nand_kinds [lrange $nand_kinds 1 end]
    join_pin $nand A [lindex $nets 0]
    join_pin $nand B [lindex $nets 1]
    join_pin $nand Y [new_net $name]
    return [[$nand findITerm Y] getNet]
}

switch -- [lindex $revision 0] {
    set {
        set_revision [lindex $revision 1]
    }
    move {
        move_revision [lindex $revision 1] [lindex $revision 2]
    }
    default {
        error "metal: METAL_REVISION is 'set BIT' or 'move FROM TO', not '$revision'"
    }
}

# CLOCK NETS
# Each net that METAL_CLOCK_NETS lists (flow/clock_slew_nets.tcl: over the
# constraints' clock-path transition at the slow corner) is driven through
# the spare buffer nearest to its driver. The driver feeds the buffer by a
# new net, and the buffer drives the net. The net keeps its wire on the
# fixed layers; its stub from the old driver up to them is replaced by a
# route from the buffer to the via that joins them. That route is made as
# a net of its own, to a pin on the via's lower layer in place of the via,
# and is then written into the net's wire with the via.
set clock_joins {}
set clock_nets {}
if {[info exists ::env(METAL_CLOCK_NETS)]} {
    set file [open $::env(METAL_CLOCK_NETS)]
    foreach line [split [read $file] \n] {
        if {$line ne ""} {
            lappend clock_nets [lindex [split $line \t] 0]
        }
    }
    close $file
}
set index 0
foreach name $clock_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [set driver_pin [driver $net]] eq "NULL"} {
        error "metal: no driven net $name"
    }
    set driver_inst [$driver_pin getInst]
    set driver_name [[$driver_pin getMTerm] getName]
    lassign [pin_stub $net $driver_pin] stub join
    set buffer [dict get [nearest_cluster [pin_place $driver_pin] {buf_4_0}] buf_4_0]
    take_spare $buffer
    set kept {}
    foreach shape [wire_shapes $net] {
        if {$shape ni $stub && $shape ne $join} {
            lappend kept $shape
        }
    }
    write_shapes $net $kept
    set feed [new_net metal_clock_$index]
    $feed setSigType CLOCK
    join_pin $driver_inst $driver_name $feed
    join_pin $buffer A [[$driver_inst findITerm $driver_name] getNet]

    # The route from the buffer to the join.
    lassign $join - via_name x y
    set via [[ord::get_db_tech] findVia $via_name]
    set route [new_net metal_clock_join_$index]
    set term [odb::dbBTerm_create $route metal_clock_join_$index]
    $term setIoType OUTPUT
    set term_pin [odb::dbBPin_create $term]
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq [$via getBottomLayer]} {
            odb::dbBox_create $term_pin [$via getBottomLayer] \
                [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
    }
    $term_pin setPlacementStatus FIRM
    join_pin $buffer X $route
    lappend clock_joins [list $net $route $term $buffer $join]
    puts "metal_clock: $name from [$driver_inst getName]/$driver_name through [$buffer getName],\
        [llength $stub] stub shapes replaced, joined at $via_name ([microns $x], [microns $y])"
    incr index
}

# TIE NETS
# The tie nets that the used spares left are routed again.
dict for {name net} $left_ties {
    dict set touched $name $net
    puts "metal_tie: $name keeps [fanout $net] loads"
}
puts "metal: [llength $used_spares] spares used in [llength $used_clusters] clusters, [dict size $left_ties] tie nets left"

# ROUTE
# Every net with wire on the fixed layers is held while the router runs
# below them. The touched nets that have none lose their wire and are routed
# again. A touched net on those layers only lost a pin, and the incremental
# global route trims the branch that led to it.
set held {}
set rerouted {}
dict for {name items} $start_wires {
    set net [$block findNet $name]
    if {[llength [fixed_items $items]] == 0} {
        if {[dict exists $touched $name]} {
            dict set rerouted $name $net
        }
    } elseif {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
dict for {name net} $touched {
    if {![dict exists $start_wires $name]} {
        dict set rerouted $name $net
    } elseif {![dict exists $rerouted $name]} {
        puts "metal: $name keeps its wire"
    }
}
puts "metal: [llength $held] nets with wire on [join $metal_fixed_layers {, }] held"
route_nets_on_layers [dict keys $rerouted] $metal_route_layers
eco_route $rerouted $stage
foreach net $held {
    $net setDoNotTouch 0
}

# Each clock net takes its join via and the route to the buffer.
foreach entry $clock_joins {
    lassign $entry net route term buffer join
    write_shapes $net [concat [wire_shapes $net] [list $join] [wire_shapes $route]]
    odb::dbBTerm_destroy $term
    [$buffer findITerm X] disconnect
    [$buffer findITerm X] connect $net
    dict unset touched [$route getName]
    odb::dbNet_destroy $route
}

# USED SPARES
# Each used spare's pins, with the span of their nets.
foreach inst $used_spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set far 0
        set here [pin_place $iterm]
        foreach other [$net getITerms] {
            if {$other ne $iterm} {
                set far [expr {max($far, [distance $here [pin_place $other]])}]
            }
        }
        puts "metal_spare: [$inst getName] [[$iterm getMTerm] getName] [$net getName] [microns $far] um to its farthest pin"
    }
}

# Every spare, used or not, is dont_touch again.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# WIRES MOVED
# No net may gain, lose or move wire on the fixed layers, and no cell may
# change.
set moved {}
set fixed_moved {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set items [wire_items $net]
    set before [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : {}}]
    if {$items ne $before && ![dict exists $touched $name]} {
        lappend moved $name
    }
    if {[fixed_items $items] ne [fixed_items $before]} {
        lappend fixed_moved $name
    }
}
puts "metal: [dict size $touched] nets changed, [llength $moved] other nets moved: [join [lrange $moved 0 19]]"
set file [open $report_dir/${stage}_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
if {[llength $fixed_moved] > 0} {
    error "metal: wire on [join $metal_fixed_layers {, }] changed on [llength $fixed_moved] nets: [join [lrange $fixed_moved 0 19]]"
}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]
            || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
    }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "metal: $changed cells added, moved or resized"
}

estimate_parasitics -global_routing
report_stage $stage
report_checks -path_delay max -corner slow -through [$copy_stage findITerm Q] -digits 3 > $report_dir/${stage}_copy.rpt
report_checks -path_delay min -corner fast -to [$copy_stage findITerm RESET_B] -digits 3 > $report_dir/${stage}_copy_removal.rpt

check_names
save_stage $stage
write_verilog -remove_cells [get_lib_cells $fill_cells] $flow_dir/$stage.v
