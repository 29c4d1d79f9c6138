# Procedures of a metal-only change on a routed database: finding
# registers, nets and spares, and rewiring them. Release 1.3's own change
# keeps its copies in flow/eco3_metal.tcl, so that it rebuilds as released.
# The caller sets metal_fixed_layers and metal_max_fanout.

# NETS AND PINS
# A register by its RTL name, which the layout's name escapes.
proc register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "metal: [llength $found] registers named $name"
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

proc centre {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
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
    lmap item $items {
        if {[lindex $item 0] ni $::metal_fixed_layers} {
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

# A net that may take one more load: under the fanout limit and with no
# wire on the fixed layers, so that it can be routed again below them.
proc free_net {net} {
    expr {[fanout $net] < $::metal_max_fanout && [llength [fixed_items [wire_items $net]]] == 0}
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

# The net that holds a read register between accesses, access_start ?
# value : Q within two levels: by default its D net. Returns that net and
# the enable (access_start).
proc read_hold {register {hold_net ""}} {
    if {$hold_net eq ""} {
        set hold_net [[$register findITerm D] getNet]
    }
    set q_net [[$register findITerm Q] getNet]
    set inputs [cone_inputs $hold_net 2]
    if {$q_net ni $inputs || [llength $inputs] > 8} {
        error "metal: [$hold_net getName] is no hold of [$q_net getName] within two levels"
    }
    set table [net_table $hold_net $inputs 2]
    set q_bit [lsearch $inputs $q_net]
    set enables {}
    set index 0
    foreach input $inputs {
        if {$input ne $q_net} {
            set holds 1
            for {set code 0} {$code < [llength $table]} {incr code} {
                if {!(($code >> $index) & 1) && [lindex $table $code] != (($code >> $q_bit) & 1)} {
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
        error "metal: [llength $enables] nets hold [$hold_net getName]"
    }
    return [list $hold_net [lindex $enables 0]]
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
        set points {}
        foreach kind $kinds {
            if {![dict exists $cells $kind] || ![spare_unused [dict get $cells $kind]]} {
                set usable 0
                break
            }
            lappend points [pin_place [lindex [[dict get $cells $kind] getITerms] 0]]
        }
        if {!$usable} {
            continue
        }
        set cost [distance [centre $points] $point]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $cluster $cells]
        }
    }
    if {$best eq ""} {
        error "metal: no unused cluster with $kinds"
    }
    lappend used_clusters [lindex $best 1]
    return [lindex $best 2]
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
        error "metal: net $name exists"
    }
    return $net
}

proc room {nets} {
    foreach net $nets {
        if {[fanout $net] + [llength [lsearch -all $nets $net]] > $::metal_max_fanout} {
            return 0
        }
    }
    return 1
}

# WIRE SHAPES
# A net's wire as shapes that can be written back one at a time:
# {seg LAYER X1 Y1 EXT1 X2 Y2 EXT2}, with EXT empty for the default half
# width, {via NAME X Y} and {rect LAYER X Y DX1 DY1 DX2 DY2}. Only routed
# wire of the default rule on tech vias is read.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set layer ""
    set last ""
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION {
                if {[$decoder getWireType] ne "ROUTED"} {
                    error "metal: [$net getName] has [$decoder getWireType] wire"
                }
                set layer [$decoder getLayer]
                set last ""
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                if {$op == $odb::dbWireDecoder_POINT} {
                    set point [concat [$decoder getPoint] [list ""]]
                } else {
                    set point [$decoder getPoint_ext]
                }
                if {$last ne "" && [lrange $last 0 1] ne [lrange $point 0 1]} {
                    lappend shapes [list seg [$layer getName] {*}$last {*}$point]
                }
                set last $point
            } \
            $odb::dbWireDecoder_TECH_VIA {
                set via [$decoder getTechVia]
                lappend shapes [list via [$via getName] {*}[lrange $last 0 1]]
                set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
                set last [concat [lrange $last 0 1] [list ""]]
            } \
            $odb::dbWireDecoder_RECT {
                lappend shapes [list rect [$layer getName] {*}[lrange $last 0 1] {*}[$decoder getRect]]
            } \
            $odb::dbWireDecoder_ITERM - \
            $odb::dbWireDecoder_BTERM {} \
            $odb::dbWireDecoder_RULE {
                if {[$decoder getRule] ne "NULL"} {
                    error "metal: [$net getName] has wire of a non-default rule"
                }
            } \
            default {
                error "metal: [$net getName] has wire of kind $op, which is not read"
            }
    }
    return $shapes
}

# The net's wire, replaced by the shapes given.
proc write_shapes {net shapes} {
    set tech [ord::get_db_tech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach shape $shapes {
        switch -- [lindex $shape 0] {
            seg {
                lassign $shape - layer x1 y1 ext1 x2 y2 ext2
                $encoder newPath [$tech findLayer $layer] ROUTED
                foreach x [list $x1 $x2] y [list $y1 $y2] ext [list $ext1 $ext2] {
                    if {$ext eq ""} {
                        $encoder addPoint $x $y
                    } else {
                        $encoder addPoint $x $y $ext
                    }
                }
            }
            via {
                lassign $shape - name x y
                set via [$tech findVia $name]
                $encoder newPath [$via getBottomLayer] ROUTED
                $encoder addPoint $x $y
                $encoder addTechVia $via
            }
            rect {
                lassign $shape - layer x y dx1 dy1 dx2 dy2
                $encoder newPath [$tech findLayer $layer] ROUTED
                $encoder addPoint $x $y
                $encoder addRect $dx1 $dy1 $dx2 $dy2
            }
        }
    }
    $encoder end
}

# The layers that a shape joins, and the points where it does, as
# {LAYER X Y}; a segment gives its two ends.
proc shape_nodes {shape} {
    switch -- [lindex $shape 0] {
        seg {
            lassign $shape - layer x1 y1 - x2 y2
            return [list [list $layer $x1 $y1] [list $layer $x2 $y2]]
        }
        via {
            lassign $shape - name x y
            set via [[ord::get_db_tech] findVia $name]
            return [list [list [[$via getBottomLayer] getName] $x $y] [list [[$via getTopLayer] getName] $x $y]]
        }
        rect {
            lassign $shape - layer x y
            return [list [list $layer $x $y]]
        }
    }
}

# Whether a node lies on a shape: at a via or a patch, or anywhere along a
# segment of its layer.
proc node_on_shape {node shape} {
    lassign $node layer x y
    if {[lindex $shape 0] eq "seg"} {
        lassign $shape - seg_layer x1 y1 - x2 y2
        return [expr {$layer eq $seg_layer && $x >= min($x1, $x2) && $x <= max($x1, $x2)
            && $y >= min($y1, $y2) && $y <= max($y1, $y2)}]
    }
    expr {$node in [shape_nodes $shape]}
}

# The top layer of a shape: a via's upper layer, or the shape's own.
proc shape_layer {shape} {
    if {[lindex $shape 0] eq "via"} {
        return [[[[ord::get_db_tech] findVia [lindex $shape 1]] getTopLayer] getName]
    }
    lindex $shape 1
}

# The stub of a pin: the shapes of its net below the fixed layers that
# connect to the pin without passing through the fixed layers, and the one
# via that joins them to the wire on the fixed layers. Returns
# {stub-shapes join-via}. The stub may reach no other pin of the net.
proc pin_stub {net iterm} {
    set shapes [wire_shapes $net]
    set box [$iterm getBBox]
    set bottom [[[ord::get_db_tech] findRoutingLayer 1] getName]
    set stub {}
    set nodes {}
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign [shape_nodes $shape] node
            lassign $node layer x y
            if {$layer eq $bottom && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                lappend stub $shape
                lappend nodes {*}[shape_nodes $shape]
            }
        }
    }
    if {![llength $stub]} {
        error "metal: no via of [$net getName] on the pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set joins {}
    set grown 1
    while {$grown} {
        set grown 0
        foreach shape $shapes {
            if {$shape in $stub || $shape in $joins} {
                continue
            }
            set touches 0
            foreach node $nodes {
                if {[node_on_shape $node $shape]} {
                    set touches 1
                    break
                }
            }
            foreach node [shape_nodes $shape] {
                if {$touches} {
                    break
                }
                foreach other $stub {
                    if {[node_on_shape $node $other]} {
                        set touches 1
                        break
                    }
                }
            }
            if {!$touches} {
                continue
            }
            if {[shape_layer $shape] in $::metal_fixed_layers} {
                if {[lindex $shape 0] ne "via"} {
                    error "metal: the stub of [$net getName] meets [lindex $shape 1] wire that is not a via"
                }
                lappend joins $shape
                continue
            }
            lappend stub $shape
            lappend nodes {*}[shape_nodes $shape]
            set grown 1
        }
    }
    if {[llength $joins] != 1} {
        error "metal: the stub of [$net getName] meets the fixed layers by [llength $joins] vias"
    }
    foreach other [$net getITerms] {
        if {$other eq $iterm} {
            continue
        }
        set other_box [$other getBBox]
        foreach node $nodes {
            lassign $node layer x y
            if {$layer eq $bottom && $x >= [$other_box xMin] && $x <= [$other_box xMax]
                    && $y >= [$other_box yMin] && $y <= [$other_box yMax]} {
                error "metal: the stub of [$net getName] reaches [[$other getInst] getName] too"
            }
        }
    }
    list $stub [lindex $joins 0]
}
