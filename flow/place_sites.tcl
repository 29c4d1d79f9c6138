source flow/settings.tcl
load_stage pdn

# Every register of the datapath units is given a site before global
# placement and fixed there. Bits of a word stack upward from bit 0 in one
# column, so that carries run north, and the words of a unit stand side by
# side in a band of rows. Forward lies just below the banks, the MAC in the
# middle and the inverse on the south edge centred under the kick pins. A trial
# placement gives the order and the place of the words across each band, so
# that every word stands beside the logic that it feeds.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set scan_flops [dict values $scan_twins]

# TRIAL PLACEMENT
global_placement -density $place_density

# BANK EDGE
set bank_bottom [expr {double([$core yMax]) / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set bank_bottom [expr {min($bank_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
    }
}
set bank_bottom [expr {$bank_bottom - $macro_halo}]

# WORDS
# A register name reads UNIT.WORD[BIT]$TAG, so its word is the name up to
# its last index.
set rows [$block getRows]
set row_height [expr {double([[[lindex $rows 0] getSite] getHeight]) / $dbu}]
set site_width [expr {double([[[lindex $rows 0] getSite] getWidth]) / $dbu}]
foreach unit $datapath_units {
    set words($unit) {}
    set longest($unit) 1
    set trial_x($unit) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $scan_flops} {
        continue
    }
    set name [$inst getName]
    set unit [lindex [split $name .] 0]
    if {$unit ni $datapath_units} {
        continue
    }
    set base [string map {\\ {}} [lindex [split $name $] 0]]
    if {[regexp {^(.*)\[(\d+)\]$} $base -> word bit]} {
        scan $bit %d bit
    } else {
        set word $base
        set bit 0
    }
    dict lappend words($unit) $word [list $bit $inst]
    set box [$inst getBBox]
    dict lappend trial_x($unit) $word [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set longest($unit) [expr {max($longest($unit), $bit + 1)}]
}

# BANDS
# A unit's band is as many rows high as its longest word, shrunk alike when
# the units do not fit between the banks and the south edge.
set free_rows [expr {int(($bank_bottom - $core_bottom) / $row_height) - 2 * [llength $datapath_units]}]
set wanted_rows 0
foreach unit $datapath_units {
    incr wanted_rows $longest($unit)
}
set scale [expr {min(1.0, double($free_rows) / $wanted_rows)}]
set band_top [expr {$core_bottom + floor(($bank_bottom - $core_bottom) / $row_height) * $row_height}]
set core_left [expr {double([$core xMin]) / $dbu}]
set sites_file [open $flow_dir/place_sites.tsv w]
puts $sites_file "instance\tx_um\ty_um\torient"
foreach unit $datapath_units {
    set band_rows [expr {max(1, int(floor($longest($unit) * $scale)))}]
    if {$unit eq [lindex $datapath_units end]} {
        set band_bottom $core_bottom
    } else {
        set band_bottom [expr {$band_top - ($band_rows + 1) * $row_height}]
    }

    # COLUMNS
    # Words in trial order fill columns of band_rows bits. A word that does
    # not fit in what is left of a column starts the next one, and one longer
    # than a column runs on into the next.
    set order {}
    dict for {word places} $trial_x($unit) {
        lappend order [list $word [expr {[tcl::mathop::+ {*}$places] / [llength $places]}]]
    }
    set columns 0
    set used $band_rows
    set slots {}
    set column_x {}
    set flop_width 0.0
    foreach entry [lsort -real -index 1 $order] {
        lassign $entry word place
        set bits [lsort -integer -index 0 [dict get $words($unit) $word]]
        if {$used + [llength $bits] > $band_rows && $used > 0} {
            set used $band_rows
        }
        foreach bit $bits {
            if {$used == $band_rows} {
                incr columns
                lappend column_x {}
                set used 0
            }
            set inst [lindex $bit 1]
            set flop_width [expr {max($flop_width, double([[$inst getMaster] getWidth]) / $dbu)}]
            lappend slots $inst [expr {$columns - 1}] $used
            lset column_x end [concat [lindex $column_x end] $place]
            incr used
        }
    }

    # Each column stands at the mean trial place of its words, and at least
    # column_gap east of the one before, so the logic between them keeps room.
    set lefts {}
    set next_left $core_left
    foreach places $column_x {
        set x [expr {[tcl::mathop::+ {*}$places] / [llength $places] - $flop_width / 2.0}]
        set x [expr {max($x, $next_left)}]
        set x [expr {$core_left + ceil(($x - $core_left) / $site_width) * $site_width}]
        lappend lefts $x
        set next_left [expr {$x + $flop_width + $column_gap}]
    }

    # A unit that drives a bus stands centred over that bus's pins, so its
    # columns keep their order and spacing but move as one.
    if {[dict exists $datapath_anchors $unit]} {
        set pin_xs {}
        foreach bterm [$block getBTerms] {
            if {[string match [dict get $datapath_anchors $unit] [$bterm getName]]} {
                set box [$bterm getBBox]
                lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
        set span_centre [expr {([lindex $lefts 0] + [lindex $lefts end] + $flop_width) / 2.0}]
        set anchor [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2.0}]
        set shift [expr {round(($anchor - $span_centre) / $site_width) * $site_width}]
        set lefts [lmap x $lefts {expr {max($core_left, $x + $shift)}}]
        puts [format "place_sites: %s centred on %d pins at x %.2f" $unit [llength $pin_xs] $anchor]
    }
    set overrun [expr {[lindex $lefts end] + $flop_width - double([$core xMax]) / $dbu}]
    if {$overrun > 0} {
        set shift [expr {ceil($overrun / $site_width) * $site_width}]
        set lefts [lmap x $lefts {expr {$x - $shift}}]
    }
    puts [format "place_sites: %s %d words in %d columns from x %.2f to %.2f, %d rows from y %.2f" \
        $unit [dict size $words($unit)] $columns [lindex $lefts 0] [lindex $lefts end] $band_rows $band_bottom]

    foreach {inst column row_index} $slots {
        set x [lindex $lefts $column]
        set y [expr {$band_bottom + $row_index * $row_height}]
        set row [lindex $rows 0]
        foreach candidate $rows {
            if {[[$candidate getBBox] yMin] == round($y * $dbu)} {
                set row $candidate
                break
            }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        puts $sites_file [format "%s\t%.3f\t%.3f\t%s" [$inst getName] $x $y [$row getOrient]]
    }
    set band_centre($unit) [list [expr {([lindex $lefts 0] + [lindex $lefts end] + $flop_width) / 2.0}] $band_bottom]
    set band_top $band_bottom
}
close $sites_file

# SETTING COPIES
# A register that copies a port setting for a unit that reads it every
# cycle stands in the spare row under that unit's band, centred on it, so
# the setting's wires stay short.
foreach {pattern unit} $setting_copies {
    lassign $band_centre($unit) centre_x centre_y
    set copies {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match $pattern $name]} {
            dict set copies $name $inst
        }
    }
    if {[dict size $copies] == 0} {
        error "no register matches $pattern"
    }
    set width [expr {double([[[lindex [dict values $copies] 0] getMaster] getWidth]) / $dbu}]
    set y [expr {$centre_y - $row_height}]
    set x [expr {$core_left + round(($centre_x - [dict size $copies] * $width / 2.0 - $core_left) / $site_width) * $site_width}]
    foreach candidate $rows {
        if {[[$candidate getBBox] yMin] == round($y * $dbu)} {
            set row $candidate
        }
    }
    foreach name [lsort -dictionary [dict keys $copies]] {
        set inst [dict get $copies $name]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        set x [expr {$x + ceil($width / $site_width) * $site_width}]
    }
    puts [format "place_sites: %d registers of %s in the row at y %.2f under %s, centred at x %.2f" \
        [dict size $copies] $pattern $y $unit $centre_x]
}

# The trial placement of all other cells is dropped.
foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        $inst setPlacementStatus UNPLACED
    }
}

save_stage place_sites
