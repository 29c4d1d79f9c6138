source flow/settings.tcl
source flow/eco1_settings.tcl
set ::clock_tree_built 1
load_stage eco $flow_sdc {slow fast}
set flow_dir $eco1_flow_dir
set report_dir $flow_dir/reports
file mkdir $report_dir

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# START CELLS
# Every cell of the release is recorded with its master and place, and
# stays locked while the new cells are legalized.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# LOOKUP
# Registers are found by the name that synthesis gives them, which ends in
# a dollar suffix that differs with the kind of flop. The database keeps
# the brackets of such names escaped.
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base]} {
        dict set registers [string map {\\ {}} $base] $inst
    }
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco1: no register $name"
    }
    dict get $registers $name
}

proc output_net {name} {
    set net [[[register $name] findITerm Q] getNet]
    if {$net eq "NULL"} {
        error "eco1: $name drives no net"
    }
    return $net
}

# The net behind a port's input buffer, if it has one.
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        set output [repeater_output [$iterm getInst]]
        if {$output ne "NULL"} {
            return [$output getNet]
        }
    }
    return $net
}

proc pin_net {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $inst_name"
    }
    [$inst findITerm $pin] getNet
}

# NEW CELLS
# A cell is created unplaced, with each pin on a net object or on a new
# net of the given name.
set new_cells {}

proc cell {master name pins} {
    global block db new_cells
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco1: cannot create $name of $master"
    }
    foreach {pin net} $pins {
        if {![string match *_p_odb__dbNet $net]} {
            set existing [$block findNet $net]
            set net [expr {$existing eq "NULL" ? [odb::dbNet_create $block $net] : $existing}]
        }
        [$inst findITerm $pin] connect $net
    }
    lappend new_cells $inst
    return $inst
}

proc output {inst} {
    foreach pin {X Y Q L_HI} {
        if {[set iterm [$inst findITerm $pin]] ne "NULL"} {
            return [$iterm getNet]
        }
    }
}

# A flop of the patched synthesis, by its register name, as the scan twin
# that the flow swaps in. Clock, reset and scan pins are joined later.
proc flop {name data} {
    global scan_twins
    set inst [cell [dict get $scan_twins sg13g2_dfrbpq_1] [escaped $name] [list D $data]]
    [$inst findITerm Q] connect [odb::dbNet_create [ord::get_db_block] [escaped [regsub {\$.*} $name {}]]]
    return $inst
}

# SETTINGS OF THE RELEASE
set held_address {}
foreach bit {0 1 2 3 4 5 6 7} {
    lappend held_address [output_net u_regport.held_address\[$bit\]]
}
lassign $held_address a0 a1 a2 a3 a4 a5 a6 a7
set held_write [output_net u_regport.held_write]
set local_busy [output_net u_regport.local_busy]
set reset_delay [output_net u_regport.reset_delay\[1\]]
set commit_copy [pin_net u_coeffs.u_active_gate.u_cell GATE]
set scan_mode [port_net scan_mode]
set core_copy_stage [output_net u_core_reset_copy.stage2]
set reset_port [port_net rst_n]

# MASK ADDRESSES
# 0x44 and 0x45 differ only in bit 0.
set mask_page [cell sg13g2_nor4_1 eco1_mask_page [list A $a7 B $a5 C $a4 D $a3 Y eco1_mask_page_net]]
set write_strobe [cell sg13g2_and2_1 eco1_write_strobe [list A $local_busy B $held_write X eco1_write_strobe_net]]
set write_page [cell sg13g2_and4_1 eco1_write_page [list A [output $mask_page] B $a6 C $a2 D [output $write_strobe] X eco1_write_page_net]]
set write_pair [cell sg13g2_nor2b_1 eco1_write_pair [list A $a1 B_N [output $write_page] Y eco1_write_pair_net]]
set write_low [cell sg13g2_nor2b_1 eco1_write_low [list A $a0 B_N [output $write_pair] Y eco1_write_low_net]]
set write_high [cell sg13g2_and2_1 eco1_write_high [list A [output $write_pair] B $a0 X eco1_write_high_net]]

# The shadow clear is the inverse of reset_delay[1].
set load_low [cell sg13g2_nand2b_1 eco1_load_low [list A_N [output $write_low] B $reset_delay Y eco1_load_low_net]]
set load_high [cell sg13g2_nand2b_1 eco1_load_high [list A_N [output $write_high] B $reset_delay Y eco1_load_high_net]]

# SHADOW MASK
# Held inverted, as blocked slots: the write data is the inverse of the
# port's bit, and zero under the shadow clear.
set data_bits {}
for {set field 0} {$field < 24} {incr field} {
    set held_data [output_net u_regport.held_data\[$field\]]
    set data [cell sg13g2_nor2b_1 eco1_block_data_$field [list A $held_data B_N $reset_delay Y eco1_block_data_${field}_net]]
    lappend data_bits [output $data]
}
set shadow_flops {}
for {set slot 0} {$slot < 32} {incr slot} {
    set name u_coeffs.shadow_block\[$slot\]\$_SDFFE_PP0P_
    set load [expr {$slot < 24 ? [output $load_low] : [output $load_high]}]
    set data [lindex $data_bits [expr {$slot < 24 ? $slot : $slot - 24}]]
    set hold [cell sg13g2_mux2_1 eco1_shadow_hold_$slot [list S $load A1 $data X eco1_shadow_hold_${slot}_net]]
    set flop [flop $name [output $hold]]
    [$hold findITerm A0] connect [output $flop]
    lappend shadow_flops $flop
}

# READBACK
# The release's read-back register loads zero on a read of 0x44 or 0x45, so
# the mask is ORed in ahead of each bit of it. The strobe is the release's
# acknowledge of a local read, with the port's copy of the core reset.
set core_copy_reset [cell sg13g2_mux2_1 eco1_core_copy_reset [list A0 $core_copy_stage A1 $reset_port S $scan_mode X eco1_core_copy_reset_net]]
set local_read [cell sg13g2_nor2b_1 eco1_local_read [list A $held_write B_N $local_busy Y eco1_local_read_net]]
set read_strobe [cell sg13g2_and2_1 eco1_read_strobe [list A [output $local_read] B [output $core_copy_reset] X eco1_read_strobe_net]]
set read_page [cell sg13g2_and4_1 eco1_read_page [list A [output $mask_page] B $a6 C $a2 D [output $read_strobe] X eco1_read_page_net]]
set read_pair [cell sg13g2_nor2b_1 eco1_read_pair [list A $a1 B_N [output $read_page] Y eco1_read_pair_net]]
set read_low [cell sg13g2_nor2b_1 eco1_read_low [list A $a0 B_N [output $read_pair] Y eco1_read_low_net]]
set read_high [cell sg13g2_and2_1 eco1_read_high [list A [output $read_pair] B $a0 X eco1_read_high_net]]

for {set field 0} {$field < 24} {incr field} {
    set hold_register [register u_regport.read_hold\[$field\]]
    set old_data [[$hold_register findITerm D] getNet]
    set low [cell sg13g2_nor2b_1 eco1_read_mask_$field [list A [output [lindex $shadow_flops $field]] B_N [output $read_low] Y eco1_read_mask_${field}_net]]
    if {$field < 8} {
        set high [cell sg13g2_nor2b_1 eco1_read_mask_high_$field [list A [output [lindex $shadow_flops [expr {$field + 24}]]] B_N [output $read_high] Y eco1_read_mask_high_${field}_net]]
        set merge [cell sg13g2_or3_1 eco1_read_merge_$field [list A $old_data B [output $low] C [output $high] X eco1_read_merge_${field}_net]]
    } else {
        set merge [cell sg13g2_or2_1 eco1_read_merge_$field [list A $old_data B [output $low] X eco1_read_merge_${field}_net]]
    }
    [$hold_register findITerm D] disconnect
    [$hold_register findITerm D] connect [output $merge]
}

# ACTIVE MASK
# Copied with the coefficients, on the commit strobe of the active gate.
set active_flops {}
for {set slot 0} {$slot < 32} {incr slot} {
    set name u_coeffs.active_block\[$slot\]\$_DFFE_PP0P_
    set hold [cell sg13g2_mux2_1 eco1_active_hold_$slot [list S $commit_copy A1 [output [lindex $shadow_flops $slot]] X eco1_active_hold_${slot}_net]]
    set flop [flop $name [output $hold]]
    [$hold findITerm A0] connect [output $flop]
    lappend active_flops $flop
}

# BUNCH SELECT
# The gain is sampled at slot position 35, edge 4 of the bunch.
set bunch {}
foreach bit {0 1 2 3 4} {
    lappend bunch [output_net u_sequencer.bunch\[$bit\]]
}
set slice {}
foreach bit {0 1 2 3 4 5} {
    lappend slice [output_net u_sequencer.slice\[$bit\]]
}
set edge_low [cell sg13g2_nor3_1 eco1_edge_low [list A [lindex $slice 4] B [lindex $slice 3] C [lindex $slice 2] Y eco1_edge_low_net]]
set gain_load [cell sg13g2_and4_1 eco1_gain_load [list A [output $edge_low] B [lindex $slice 5] C [lindex $slice 1] D [lindex $slice 0] X eco1_gain_load_net]]

set quarters {}
for {set group 0} {$group < 8} {incr group} {
    set pins [list S0 [lindex $bunch 0] S1 [lindex $bunch 1] X eco1_select_${group}_net]
    for {set input 0} {$input < 4} {incr input} {
        lappend pins A$input [output [lindex $active_flops [expr {4 * $group + $input}]]]
    }
    lappend quarters [output [cell sg13g2_mux4_1 eco1_select_$group $pins]]
}
set halves {}
for {set group 0} {$group < 2} {incr group} {
    set pins [list S0 [lindex $bunch 2] S1 [lindex $bunch 3] X eco1_select_half_${group}_net]
    for {set input 0} {$input < 4} {incr input} {
        lappend pins A$input [lindex $quarters [expr {4 * $group + $input}]]
    }
    lappend halves [output [cell sg13g2_mux4_1 eco1_select_half_$group $pins]]
}
set selected [cell sg13g2_mux2_1 eco1_select [list S [lindex $bunch 4] A0 [lindex $halves 0] A1 [lindex $halves 1] X eco1_select_net]]
set kick_hold [cell sg13g2_mux2_1 eco1_kick_hold [list S [output $gain_load] A1 [output $selected] X eco1_kick_hold_net]]
set kick_blocked [flop u_inverse.kick_blocked\$_DFFE_PP0P_ [output $kick_hold]]
[$kick_hold findITerm A0] connect [output $kick_blocked]

# KICK SELECT
# One gate on the kick register's next-value select. kick_valid keeps the
# select of the release; every other load of it moves behind the gate.
set kick_valid [register u_inverse.kick_valid]
set kick_next [[$kick_valid findITerm D] getNet]
set kick_gate [cell sg13g2_nor2b_1 eco1_kick_select [list A [output $kick_blocked] B_N $kick_next Y eco1_kick_select_net]]
set moved 0
foreach iterm [$kick_next getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $kick_valid || [$iterm getInst] eq $kick_gate} {
        continue
    }
    $iterm disconnect
    $iterm connect [output $kick_gate]
    incr moved
}
puts "eco1: $moved loads of [$kick_next getName] moved behind the kick select"

# PLACEMENT
# Each new cell goes to the mean place of the cells it connects to, found
# over a few passes because new cells connect to each other.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set new_names {}
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}

proc spread {cells passes} {
    global new_names
    for {set pass 0} {$pass < $passes} {incr pass} {
        foreach inst $cells {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
                        continue
                    }
                    lassign [centre $neighbour] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            if {$count} {
                $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
                $inst setPlacementStatus PLACED
            }
        }
    }
}

spread $new_cells 6
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco1: [$inst getName] has no placed neighbour"
    }
}

# CLOCK, RESET AND SCAN ENABLE
# New flops join the nearest leaf net of their clock that drives fewer
# than clock_fanout sinks, reset and scan enable nets are taken from the
# nearest flop of the same reset, and the repair below splits any net that
# then drives too many pins.
proc leaf_nets {clock_port} {
    global block
    set leaves {}
    foreach net [$block getNets] {
        set sinks 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
                incr sinks
            }
        }
        if {$sinks == 0 || $driver eq "NULL"} {
            continue
        }
        set root [tree_root $net]
        if {[llength [$root getBTerms]] == 0 || [[lindex [$root getBTerms] 0] getName] ne $clock_port} {
            continue
        }
        lassign [centre $driver] x y
        set arrival [get_property [get_pins [$driver getName]/X] arrival_max_rise]
        lappend leaves [list $net [llength [$net getITerms]] $x $y $arrival]
    }
    return $leaves
}

proc nearest {entries x y} {
    set best -1
    set best_distance 0
    set index 0
    foreach entry $entries {
        set distance [expr {abs([lindex $entry 2] - $x) + abs([lindex $entry 3] - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [list $best $best_distance]
}

# Where no leaf near the flop has room, a copy of the nearest leaf buffer
# is added beside the flop. It hangs on the leaf's own input net if that has
# room, or else on a copy of the buffer above, and so on up the tree, so that
# every new branch has as many levels and cells as its sibling.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc copy_buffer {model parent x y} {
    global block new_cells new_names leaf_count
    set name eco1_clock_buffer_[incr leaf_count]
    set buffer [odb::dbInst_create $block [$model getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set new_names $name 1
    puts "eco1: $name, a copy of [$model getName], on [$parent getName]"
    return $net
}

proc room_on {net} {
    global clock_fanout
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= $clock_fanout} {
        return $net
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [repeater_output $driver] eq "NULL"} {
        error "eco1: the clock tree has no room above [$net getName]"
    }
    set location [$driver getLocation]
    copy_buffer $driver [room_on [[$driver findITerm A] getNet]] [lindex $location 0] [lindex $location 1]
}

# A new leaf copies the leaf whose arrival lies nearest the mean of its
# clock, with a small weight on distance, among those whose input net has
# room. It stands beside that leaf, so its arrival is the same.
proc add_leaf {leaves x y} {
    global dbu clock_fanout leaf_distance_weight
    set mean [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 4}]] / [llength $leaves]}]
    set best NULL
    set best_cost 0
    foreach leaf $leaves {
        set driver [driver_of [lindex $leaf 0]]
        set parent [[$driver findITerm A] getNet]
        if {[llength [$parent getITerms]] + [llength [$parent getBTerms]] > $clock_fanout} {
            continue
        }
        set distance [expr {double(abs([lindex $leaf 2] - $x) + abs([lindex $leaf 3] - $y)) / $dbu}]
        set cost [expr {abs([lindex $leaf 4] - $mean) + $leaf_distance_weight * $distance}]
        if {$best eq "NULL" || $cost < $best_cost} {
            set best $leaf
            set best_cost $cost
        }
    }
    if {$best eq "NULL"} {
        lassign [nearest $leaves $x $y] index
        set best [lindex $leaves $index]
    }
    set model [driver_of [lindex $best 0]]
    lassign [centre $model] model_x model_y
    set net [copy_buffer $model [room_on [[$model findITerm A] getNet]] [expr {round($model_x + 4 * $dbu)}] $model_y]
    list $net 1 $model_x $model_y [lindex $best 4]
}

proc join_clock {flops clock_port} {
    global clock_fanout dbu leaf_reach
    set reach [dict get $leaf_reach $clock_port]
    set leaves [leaf_nets $clock_port]
    set longest 0
    foreach flop $flops {
        lassign [centre $flop] x y
        set open {}
        foreach leaf $leaves {
            if {[lindex $leaf 1] <= $clock_fanout} {
                lappend open $leaf
            }
        }
        lassign [nearest $open $x $y] index distance
        if {$index < 0 || $distance > $reach * $dbu} {
            lappend leaves [add_leaf $leaves $x $y]
            set open [list [lindex $leaves end]]
            set index 0
        }
        set leaf [lindex $open $index]
        set distance [expr {abs([lindex $leaf 2] - $x) + abs([lindex $leaf 3] - $y)}]
        [$flop findITerm CLK] connect [lindex $leaf 0]
        set position [lsearch -exact -index 0 $leaves [lindex $leaf 0]]
        lset leaves $position 1 [expr {[lindex $leaf 1] + 1}]
        # The flop moves next to its leaf driver, so that the clock wire stays short.
        $flop setLocation [expr {round([lindex $leaf 2] + $dbu * 2)}] [lindex $leaf 3]
        set longest [expr {max($longest, $distance)}]
    }
    puts [format "eco1: %d flops joined leaves of %s, the farthest %.1f um from its place" \
        [llength $flops] $clock_port [expr {double($longest) / $dbu}]]
}

set leaf_count 0
estimate_parasitics -placement
join_clock $shadow_flops reg_clk
join_clock [concat $active_flops [list $kick_blocked]] clk
set logic {}
foreach inst $new_cells {
    if {[$inst findITerm CLK] eq "NULL"} {
        lappend logic $inst
    }
}
spread $logic 4

proc pin_of_nearest {flops pin x y} {
    set entries {}
    foreach flop $flops {
        lassign [centre $flop] fx fy
        lappend entries [list $flop 0 $fx $fy]
    }
    lassign [nearest $entries $x $y] index
    [[lindex $entries $index 0] findITerm $pin] getNet
}

# Flops of the core reset, the tree that clears the active coefficients.
set core_reset_root [tree_root [[[register u_coeffs.active_gain\[0\]] findITerm RESET_B] getNet]]
set core_reset_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $new_names [$inst getName]]} {
        continue
    }
    lappend scan_flops $inst
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset ne "NULL" && [tree_root $reset] eq $core_reset_root} {
        lappend core_reset_flops $inst
    }
}
set tie_count 0
foreach flop [concat $shadow_flops $active_flops [list $kick_blocked]] {
    lassign [centre $flop] x y
    if {[lsearch -exact $shadow_flops $flop] >= 0} {
        set tie [cell sg13g2_tiehi eco1_tie_$tie_count [list L_HI eco1_tie_${tie_count}_net]]
        $tie setLocation [expr {$x - 4 * $dbu}] $y
        $tie setPlacementStatus PLACED
        [$flop findITerm RESET_B] connect [output $tie]
        incr tie_count
    } else {
        [$flop findITerm RESET_B] connect [pin_of_nearest $core_reset_flops RESET_B $x $y]
    }
    [$flop findITerm SCE] connect [pin_of_nearest $scan_flops SCE $x $y]
}

# SCAN CHAINS
# Each scan flop's predecessor is found back through any hold buffers on
# its scan input, and each chain is then read from its scan_in port. A new
# flop goes in ahead of the nearest flop of a chain of its clock, taking
# over that flop's scan input, and each chain of a clock takes an equal
# share.
proc chain_source {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        if {[repeater_output $driver] eq "NULL"} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return [lindex [$net getBTerms] 0]
}

proc chains {} {
    global block scan_chain_clocks
    set follower {}
    foreach inst [$block getInsts] {
        set input [$inst findITerm SCD]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        set source [chain_source [$input getNet]]
        if {$source ne "NULL"} {
            dict set follower $source $inst
        }
    }
    set result {}
    for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
        set order {}
        set link [$block findBTerm "scan_in\[$index\]"]
        while {[dict exists $follower $link]} {
            set link [dict get $follower $link]
            lappend order $link
        }
        lappend result $order
    }
    return $result
}

proc stitch {flops chain_indices} {
    set share [expr {([llength $flops] + [llength $chain_indices] - 1) / [llength $chain_indices]}]
    set flops [lsort -command {apply {{a b} {
        expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}
    }}} $flops]
    set all_chains [chains]
    set count 0
    foreach chain $chain_indices {
        set entries {}
        foreach member [lindex $all_chains $chain] {
            lassign [centre $member] x y
            lappend entries [list $member 0 $x $y]
        }
        foreach flop [lrange $flops [expr {$count * $share}] [expr {($count + 1) * $share - 1}]] {
            lassign [centre $flop] x y
            lassign [nearest $entries $x $y] position
            set after [[lindex $entries $position 0] findITerm SCD]
            set link [$after getNet]
            $after disconnect
            $after connect [[$flop findITerm Q] getNet]
            [$flop findITerm SCD] connect $link
        }
        incr count
    }
}

set chains {}
set index 0
foreach clock $scan_chain_clocks {
    dict lappend chains $clock $index
    incr index
}
stitch $shadow_flops [dict get $chains reg_clk]
stitch [concat $active_flops [list $kick_blocked]] [dict get $chains clk]
set index 0
foreach clock $scan_chain_clocks order [chains] {
    puts [format "scan_stitch: chain %d on %s, %d flops" $index $clock [llength $order]]
    incr index
}

# LEGALIZE
# The cells of the release are locked, so only new cells move.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Each new clock buffer then moves to the middle of the pins it drives,
# leaves first, and the new cells are legalized once more.
set clock_buffers {}
foreach inst $new_cells {
    if {[string match eco1_clock_buffer_* [$inst getName]]} {
        lappend clock_buffers $inst
    }
}
foreach pass {1 2} {
    foreach inst [lreverse $clock_buffers] {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm getInst] ne $inst} {
                lassign [centre [$iterm getInst]] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
puts "eco1: [llength $new_cells] cells added, [expr {[llength $new_cells] - 65}] of them logic and ties"

# ROUTE
# The nets of every new cell, and of each release cell that a new net now
# reaches, lose their wires and are routed again.
set touched {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco1: [dict size $touched] nets routed again"
global_connect
global_route -end_incremental -congestion_report_file $report_dir/eco1_patch_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/eco1_patch_drc.rpt -verbose 1
puts "eco1: [check_antennas -report_file $report_dir/eco1_patch_antennas.rpt] antenna violations"

filler_placement $fill_cells
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_stage eco1_patch

check_names
save_stage eco1_patch
write_verilog -remove_cells [get_lib_cells $fill_cells] $flow_dir/eco1_patch.v
