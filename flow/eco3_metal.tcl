source flow/settings.tcl
source flow/eco_steps.tcl
source flow/eco3_settings.tcl
set ::clock_tree_built 1
set flow_dir $eco3_start_dir
load_stage $eco3_start_stage $flow_sdc {slow fast}
set flow_dir $eco3_flow_dir
set report_dir $flow_dir/reports
file mkdir $report_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [eco_start_cells]

# NETS AND PINS
# A register by its RTL name, which the layout's name escapes.
proc register {name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco3: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc fanout {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {value} {
    format %.2f [ord::dbu_to_microns $value]
}

# WIRES
# A net's wire as a sorted list of segments, vias and patches, each with its
# layer, so that two states of a net can be compared.
proc wire_items {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set items {}
    set layer ""
    set last ""
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set layer [[$decoder getLayer] getName]
                set last ""
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                if {$last ne "" && $last ne $point} {
                    lappend items [list $layer {*}[lsort [list $last $point]]]
                }
                set last $point
            } \
            $odb::dbWireDecoder_VIA - \
            $odb::dbWireDecoder_TECH_VIA {
                set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                lappend items [list [[$via getTopLayer] getName] via [$via getName] $last]
                set layer [[$decoder getLayer] getName]
            } \
            $odb::dbWireDecoder_RECT {
                lappend items [list $layer rect [$decoder getRect] $last]
            }
    }
    return [lsort $items]
}

proc fixed_items {items} {
    global eco3_fixed_layers
    lmap item $items {
        if {[lindex $item 0] ni $eco3_fixed_layers} {
            continue
        }
        set item
    }
}

proc wire_state {} {
    set state {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set state [$net getName] [wire_items $net]
        }
    }
    return $state
}

# LOGIC
# A net's value for given values of some nets, from the cells' functions,
# down to a number of levels of logic. Empty where it depends on any other
# net or on a register.
proc pin_function {iterm} {
    set pin [lindex [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    if {$pin eq ""} {
        return ""
    }
    return [get_property $pin function]
}

proc net_value {net values levels} {
    if {[dict exists $values [$net getName]]} {
        return [dict get $values [$net getName]]
    }
    set output [driver $net]
    if {$levels == 0 || $output eq "NULL" || [[[$output getInst] getMaster] isSequential]} {
        return ""
    }
    set function [pin_function $output]
    if {$function eq ""} {
        return ""
    }
    set inputs {}
    foreach iterm [[$output getInst] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            return ""
        }
        set value [net_value [$iterm getNet] $values [expr {$levels - 1}]]
        if {$value eq ""} {
            return ""
        }
        dict set inputs [[$iterm getMTerm] getName] $value
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {* && + ||} $function] {[dict get $inputs &]} expression
    return [expr [subst $expression]]
}

# The truth table over a list of nets, the first net the lowest bit.
proc net_table {net inputs levels} {
    set table {}
    for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
        set values {}
        set bit 0
        foreach input $inputs {
            dict set values [$input getName] [expr {($code >> $bit) & 1}]
            incr bit
        }
        set value [net_value $net $values $levels]
        if {$value eq ""} {
            return ""
        }
        lappend table $value
    }
    return $table
}

# The nets at which a cone of a number of levels ends.
proc cone_inputs {net levels} {
    set output [driver $net]
    if {$levels == 0 || $output eq "NULL" || [[[$output getInst] getMaster] isSequential]} {
        return [list $net]
    }
    set inputs {}
    foreach iterm [[$output getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach input [cone_inputs [$iterm getNet] [expr {$levels - 1}]] {
                if {$input ni $inputs} {
                    lappend inputs $input
                }
            }
        }
    }
    return $inputs
}

# A net that may take one more load: under the fanout limit and with no
# wire on the fixed layers, so that it can be routed again below them.
proc free_net {net} {
    global eco3_max_fanout
    expr {[fanout $net] < $eco3_max_fanout && [llength [fixed_items [wire_items $net]]] == 0}
}

# SPARES
# An unused spare has its output open and every input on a tie net.
proc spare_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_* [$net getName]])} {
            return 0
        }
    }
    return 1
}

proc spare_clusters {} {
    set clusters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(spare_\d+_\d+)_(.+)$} [$inst getName] -> cluster kind] && ![string match tielo_* $kind]} {
            dict set clusters $cluster $kind $inst
        }
    }
    return $clusters
}

# The cluster nearest to a point whose cells of the given kinds are all
# unused.
proc nearest_cluster {point kinds} {
    global used_clusters
    set best ""
    dict for {cluster cells} [spare_clusters] {
        if {$cluster in $used_clusters} {
            continue
        }
        set usable 1
        set sum_x 0
        set sum_y 0
        foreach kind $kinds {
            if {![dict exists $cells $kind] || ![spare_unused [dict get $cells $kind]]} {
                set usable 0
                break
            }
            lassign [pin_place [lindex [[dict get $cells $kind] getITerms] 0]] x y
            incr sum_x $x
            incr sum_y $y
        }
        if {!$usable} {
            continue
        }
        set centre [list [expr {$sum_x / [llength $kinds]}] [expr {$sum_y / [llength $kinds]}]]
        set cost [distance $centre $point]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $cluster $cells]
        }
    }
    if {$best eq ""} {
        error "eco3: no unused cluster with $kinds"
    }
    lappend used_clusters [lindex $best 1]
    return [lindex $best 2]
}

proc centre {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# EDITS
# A used spare leaves its tie nets, whose dont_touch is cleared until the
# edit ends. A register's dont_touch is cleared only while its pin moves.
proc take_spare {inst} {
    global left_ties used_spares
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [set net [$iterm getNet]] ne "NULL"} {
            $net setDoNotTouch 0
            dict set left_ties [$net getName] $net
            $iterm disconnect
        }
    }
    lappend used_spares $inst
}

proc join_pin {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[set old [$iterm getNet]] ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    $inst setDoNotTouch $held
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco3: net $name exists"
    }
    return $net
}

# The wires of the start, and the global route opened on the layers below
# the grid.
set start_wires [wire_state]
set_routing_layers -signal $eco3_route_layers
global_route -start_incremental

set used_clusters {}
set used_spares {}
set left_ties {}
set touched {}

# KICK VALID
# The valid register takes the kick data's select, kick_next & ~kick_blocked.
# The select is found among the loads of the valid's D net by its function.
set valid_register [register u_inverse.kick_valid]
set blocked_register [register u_inverse.kick_blocked]
set next_net [[$valid_register findITerm D] getNet]
set blocked_net [[$blocked_register findITerm Q] getNet]
set select_net ""
foreach iterm [$next_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $valid_register} {
        continue
    }
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                && [net_table [$output getNet] [list $next_net $blocked_net] 3] eq {0 1 0 0}} {
            set select_net [$output getNet]
        }
    }
}
if {$select_net eq ""} {
    error "eco3: no load of [$next_net getName] gives [$next_net getName] & ~[$blocked_net getName]"
}
puts "eco3: kick select [$select_net getName] from [[[driver $select_net] getInst] getName]"

# The select itself, or a copy of it or of its complement from a repeater,
# whichever can take the load nearest to the register.
set valid_pin [pin_place [$valid_register findITerm D]]
set sources {}
foreach net [concat [list $select_net] [lmap iterm [$select_net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set output [repeater_output [$iterm getInst]]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
        $output getNet
    }]] {
    set table [net_table $net [list $select_net] 2]
    set free [free_net $net]
    puts "eco3: kick source [$net getName] table $table fanout [fanout $net] [expr {$free ? {free} : {held}}]"
    if {$free && $table in {{0 1} {1 0}}} {
        lappend sources [list [expr {$table eq {1 0}}] [distance [pin_place [driver $net]] $valid_pin] $net]
    }
}
if {[llength $sources] == 0} {
    error "eco3: no copy of [$select_net getName] can take the valid register"
}
lassign [lindex [lsort -integer -index 1 [lsort -integer -index 0 $sources]] 0] inverted _ source_net
if {$inverted} {
    set cells [nearest_cluster [centre [list $valid_pin [pin_place [driver $source_net]]]] inv_2_0]
    set inverter [dict get $cells inv_2_0]
    take_spare $inverter
    join_pin $inverter A $source_net
    join_pin $inverter Y [new_net eco3_kick_valid]
    join_pin $valid_register D [[$inverter findITerm Y] getNet]
} else {
    join_pin $valid_register D $source_net
}

# INFO REVISION
# The core's read register of bit 8 holds its value outside access_start,
# so its D net is access_start ? value : Q. The new D is
# D | (address == INFO & access_start), which sets bit 8 in INFO's value
# ahead of the hold.
set read_register [register {u_regport.core_read_data[8]}]
set read_pin [pin_place [$read_register findITerm D]]
set hold_net [[$read_register findITerm D] getNet]
set read_q [[$read_register findITerm Q] getNet]
set hold_inputs [cone_inputs $hold_net 2]
if {$read_q ni $hold_inputs || [llength $hold_inputs] > 8} {
    error "eco3: [$hold_net getName] is no hold of [$read_q getName] within two levels: [lmap net $hold_inputs {$net getName}]"
}
set hold_table [net_table $hold_net $hold_inputs 2]
set read_bit [lsearch $hold_inputs $read_q]
set enables {}
set index 0
foreach input $hold_inputs {
    if {$input ne $read_q} {
        set holds 1
        for {set code 0} {$code < [llength $hold_table]} {incr code} {
            if {!(($code >> $index) & 1) && [lindex $hold_table $code] != (($code >> $read_bit) & 1)} {
                set holds 0
                break
            }
        }
        if {$holds} {
            lappend enables $input
        }
    }
    incr index
}
if {[llength $enables] != 1} {
    error "eco3: [llength $enables] nets hold [$hold_net getName]: [lmap net $enables {$net getName}]"
}
set access_net [lindex $enables 0]
if {![free_net $access_net]} {
    error "eco3: access_start [$access_net getName] can take no load"
}
puts "eco3: read hold [$hold_net getName], access_start [$access_net getName]"

# Nets below the address registers that carry a product of address bits
# or its complement, with the bits as a mask, bit 0 the lowest.
set address_nets {}
foreach bit {0 1 2 3} {
    lappend address_nets [[[register "u_regport.held_address\[$bit\]"] findITerm Q] getNet]
}
set reached $address_nets
set frontier $address_nets
for {set level 0} {$level < $eco3_decode_levels} {incr level} {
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
    set table [net_table $net $address_nets [expr {$eco3_decode_levels + 1}]]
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
puts "eco3: address products [lmap item $products {format %s:%d [[lindex $item 0] getName] [lindex $item 1]}]"
puts "eco3: complemented products [lmap item $complements {format %s:%d [[lindex $item 0] getName] [lindex $item 1]}]"

# DECODE
# The decode of address 0xF takes the fewest spares, then the nets nearest
# to the read register. A term is a complemented product: a net that
# carries one, or a NAND2 of two different product nets. The decode is a
# product net of all four bits, an inverter on one term of all four, or a
# NOR2 of two terms that cover them.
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

proc room {nets} {
    global eco3_max_fanout
    foreach net $nets {
        if {[fanout $net] + [llength [lsearch -all $nets $net]] > $eco3_max_fanout} {
            return 0
        }
    }
    return 1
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
    error "eco3: no free nets decode address 0xF"
}
lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $decodes]] 0] gates _ parts

# The spares that the chosen decode takes, then the merge and the output.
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
proc part_nets {part} {
    if {[llength $part] == 4} {
        return [lindex $part 3]
    }
    return [list [lindex $part 0]]
}
foreach part $parts {
    foreach net [part_nets $part] {
        lappend points [pin_place [driver $net]]
    }
}
set cells [nearest_cluster [centre $points] $kinds]
foreach kind $kinds {
    take_spare [dict get $cells $kind]
}

# A term's net: the complemented product itself, or a NAND2's output.
set nand_kinds {nand2_1_0 nand2_1_1}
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

if {[llength $parts] == 2} {
    set decode [dict get $cells nor2_1_0]
    join_pin $decode A [term_net [lindex $parts 0] eco3_info_upper]
    join_pin $decode B [term_net [lindex $parts 1] eco3_info_lower]
    join_pin $decode Y [set decode_net [new_net eco3_info_select]]
} elseif {[llength [lindex $parts 0]] == 4} {
    set decode [dict get $cells inv_2_1]
    join_pin $decode A [term_net [lindex $parts 0] eco3_info_select_n]
    join_pin $decode Y [set decode_net [new_net eco3_info_select]]
} else {
    set decode_net [lindex $parts 0 0]
}
puts "eco3: decode from [join [lmap part $parts {join [lmap net [part_nets $part] {$net getName}] +}] {, }] with $gates gates"

set merge [dict get $cells a21oi_1_0]
set output [dict get $cells inv_2_0]
join_pin $merge A1 $decode_net
join_pin $merge A2 $access_net
join_pin $merge B1 $hold_net
join_pin $merge Y [new_net eco3_read_revision_n]
join_pin $output A [[$merge findITerm Y] getNet]
join_pin $output Y [new_net eco3_read_revision]
join_pin $read_register D [[$output findITerm Y] getNet]

# USED SPARES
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
        puts "eco3_spare: [$inst getName] [[$iterm getMTerm] getName] [$net getName] [microns $far] um to its farthest pin"
    }
}
dict for {name net} $left_ties {
    dict set touched $name $net
    puts "eco3_tie: $name keeps [fanout $net] loads"
}
puts "eco3: [llength $used_spares] spares used in [llength $used_clusters] clusters, [dict size $left_ties] tie nets left"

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
        puts "eco3: $name keeps its wire"
    }
}
puts "eco3: [llength $held] nets with wire on [join $eco3_fixed_layers {, }] held"
route_nets_on_layers [dict keys $rerouted] $eco3_route_layers
eco_route $rerouted eco3
foreach net $held {
    $net setDoNotTouch 0
}

# Every spare, used or not, is dont_touch again, as in release 1.2.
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
# No net may gain, lose or move wire on the fixed layers.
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
puts "eco3: [dict size $touched] nets changed, [llength $moved] other nets moved: [join [lrange $moved 0 19]]"
set file [open $report_dir/eco3_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
if {[llength $fixed_moved] > 0} {
    error "eco3: wire on [join $eco3_fixed_layers {, }] changed on [llength $fixed_moved] nets: [join [lrange $fixed_moved 0 19]]"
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
    error "eco3: $changed cells added, moved or resized"
}

estimate_parasitics -global_routing
report_stage eco3
report_checks -path_delay max -corner slow -to [$read_register findITerm D] -digits 3 > $report_dir/eco3_read.rpt
report_checks -path_delay max -corner slow -to [$valid_register findITerm D] -digits 3 > $report_dir/eco3_valid.rpt

check_names
save_stage eco3
write_verilog -remove_cells [get_lib_cells $fill_cells] $flow_dir/eco3.v
