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
set free_rows [expr {int(($bank_bottom - $core_bottom) / $row_height) - 2 * [llength $datapath_units] - $bank_register_rows}]
set wanted_rows 0
foreach unit $datapath_units {
    incr wanted_rows $longest($unit)
}
set scale [expr {min(1.0, double($free_rows) / $wanted_rows)}]
set band_top [expr {$core_bottom + (floor(($bank_bottom - $core_bottom) / $row_height) - $bank_register_rows) * $row_height}]
set core_left [expr {double([$core xMin]) / $dbu}]
set sites_file [open $flow_dir/place_sites.tsv w]
puts $sites_file "instance\tx_um\ty_um\torient"

# BANK REGISTERS
# The rows just under each bank's keep-out hold that bank's pin registers,
# so the read data reaches its register on a short wire. The read-data
# registers take the upper half of the rows in bit order, each under its
# own A_DOUT pin, and the registers of the input pins take the lower half,
# under those pins. Neighbouring pins lie closer than a flop is wide, so
# the bits alternate between the rows of a half. The trial placement above
# sees no blockage there, since it only orders the datapath words, and
# their bands start below these rows.

# Cells in the order of their wanted left edges are packed into one row
# between two bounds with the least total shift, as clusters that merge
# where they would overlap. Edges and widths are in sites.
proc pack_row {wanted widths low high} {
    set clusters {}
    foreach x $wanted width $widths {
        set cluster [list 0 $width 1 $x]
        while 1 {
            lassign $cluster left size count sum
            set left [expr {min(max(round(double($sum) / $count), $low), $high - $size)}]
            set cluster [list $left $size $count $sum]
            if {[llength $clusters] == 0} {
                break
            }
            lassign [lindex $clusters end] before_left before_size before_count before_sum
            if {$before_left + $before_size <= $left} {
                break
            }
            set cluster [list $before_left [expr {$before_size + $size}] [expr {$before_count + $count}] \
                [expr {$before_sum + $sum - $count * $before_size}]]
            set clusters [lrange $clusters 0 end-1]
        }
        lappend clusters $cluster
    }
    set lefts {}
    set index 0
    foreach cluster $clusters {
        lassign $cluster left size count
        for {set member 0} {$member < $count} {incr member} {
            lappend lefts $left
            incr left [lindex $widths $index]
            incr index
        }
    }
    return $lefts
}

if {$bank_register_rows > 0} {
    source flow/bank_registers.tcl
    if {$bank_register_rows < 2} {
        error "bank_register_rows is $bank_register_rows, but the read data and the input registers need a row each"
    }
    set read_rows [expr {($bank_register_rows + 1) / 2}]
    set row_step [expr {round($row_height * $dbu)}]
    set site_step [expr {round($site_width * $dbu)}]
    set bank_insts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            dict set bank_insts [string map {\\ {}} [$inst getName]] $inst
        }
    }
    foreach bank_name [lsort -dictionary [dict keys $bank_insts]] {
        set bank [dict get $bank_insts $bank_name]

        # PIN QUERY
        set kinds {}
        set registers {}
        set pin_x {}
        set read_bits {}
        set address_pins 0
        foreach iterm [$bank getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            regexp {^([A-Z_]+?)(?:\[(\d+)\])?$} [$mterm getName] -> port bit
            set kind control
            if {[dict exists {A_DOUT read A_DIN write A_ADDR address} $port]} {
                set kind [dict get {A_DOUT read A_DIN write A_ADDR address} $port]
            }
            if {$kind eq "address"} {
                incr address_pins
            }
            set toward [expr {[$mterm getIoType] eq "OUTPUT" ? "loads" : "driver"}]
            set box [$iterm getBBox]
            foreach inst [pin_registers [$iterm getNet] $toward 2] {
                set name [$inst getName]
                if {[dict exists $kinds $name] && [dict get $kinds $name] ne $kind} {
                    error "bank_registers: $name serves both [dict get $kinds $name] and $kind pins of $bank_name"
                }
                dict set kinds $name $kind
                dict set registers $name $inst
                dict lappend pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
                if {$kind eq "read"} {
                    dict lappend read_bits $name $bit
                }
            }
        }
        set counts {read 0 write 0 address 0 control 0}
        dict for {name kind} $kinds {
            dict incr counts $kind
        }
        set shared [dict filter $read_bits script {name bits} {expr {[llength $bits] != 1}}]
        set width [dict get $counts read]
        set controls [lsort -dictionary [dict keys [dict filter $kinds value control]]]
        puts [format "bank_registers: %s %d read data, %d write data, %d address, %d select and write (%s), %d in all" \
            $bank_name $width [dict get $counts write] [dict get $counts address] [dict get $counts control] \
            [join [lmap name $controls {string map {\\ {}} $name}] ", "] [dict size $kinds]]
        if {$width == 0 || [dict get $counts write] != $width || [dict get $counts address] != $address_pins
                || [dict get $counts control] != 2 || [dict size $shared]} {
            error "bank_registers: $bank_name should give as many read-data as write-data registers, one for each of\
                its $address_pins address pins, one for select and one for write, and one read-data bit to a register"
        }

        # ROWS
        set box [$bank getBBox]
        set keepout [expr {[$box yMin] - round($macro_halo * $dbu)}]
        set top [expr {[$core yMin] + ($keepout - [$core yMin]) / $row_step * $row_step}]
        set bank_rows {}
        for {set index 0} {$index < $bank_register_rows} {incr index} {
            set y [expr {$top - ($index + 1) * $row_step}]
            set found NULL
            foreach row $rows {
                set row_box [$row getBBox]
                if {[$row_box yMin] == $y && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
                    set found $row
                }
            }
            if {$found eq "NULL"} {
                error [format "bank_registers: no row spans %s at y %.2f um" $bank_name [expr {double($y) / $dbu}]]
            }
            lappend bank_rows $found
            set members($index) {}
        }

        # Read data by bit into the upper rows, the rest by pin place into
        # the lower ones.
        set others {}
        foreach name [dict keys $kinds] {
            set x [expr {[tcl::mathop::+ {*}[dict get $pin_x $name]] / double([llength [dict get $pin_x $name]])}]
            if {[dict get $kinds $name] eq "read"} {
                set bit [dict get $read_bits $name]
                lappend members([expr {$bit % $read_rows}]) [list $name $x]
            } else {
                lappend others [list $name $x]
            }
        }
        set index 0
        foreach entry [lsort -real -index 1 $others] {
            lappend members([expr {$read_rows + $index % ($bank_register_rows - $read_rows)}]) $entry
            incr index
        }

        # SITES
        set largest {read 0.0 other 0.0}
        for {set index 0} {$index < $bank_register_rows} {incr index} {
            set row [lindex $bank_rows $index]
            set row_box [$row getBBox]
            set origin [$row_box xMin]
            set low [expr {([$box xMin] - $origin + $site_step - 1) / $site_step}]
            set high [expr {([$box xMax] - $origin) / $site_step}]
            set names {}
            set wanted {}
            set widths {}
            foreach entry [lsort -real -index 1 $members($index)] {
                lassign $entry name x
                set size [expr {[[[dict get $registers $name] getMaster] getWidth] / $site_step}]
                lappend names $name
                lappend wanted [expr {round(($x - $origin) / $site_step - $size / 2.0)}]
                lappend widths $size
            }
            if {[tcl::mathop::+ 0 {*}$widths] > $high - $low} {
                error [format "bank_registers: %d registers of %s need %d sites, and the row under it has %d" \
                    [llength $names] $bank_name [tcl::mathop::+ {*}$widths] [expr {$high - $low}]]
            }
            foreach name $names left [pack_row $wanted $widths $low $high] want $wanted {
                set inst [dict get $registers $name]
                set x [expr {$origin + $left * $site_step}]
                $inst setOrient [$row getOrient]
                $inst setLocation $x [$row_box yMin]
                $inst setPlacementStatus FIRM
                set kind [expr {[dict get $kinds $name] eq "read" ? "read" : "other"}]
                dict set largest $kind [expr {max([dict get $largest $kind], abs($left - $want) * $site_width)}]
                puts $sites_file [format "%s\t%.3f\t%.3f\t%s" $name [expr {double($x) / $dbu}] \
                    [expr {double([$row_box yMin]) / $dbu}] [$row getOrient]]
            }
        }
        puts [format "bank_registers: %s rows from y %.2f to %.2f um, read data in the upper %d,\
            largest shift from the pin %.2f um for read data and %.2f um for the rest" \
            $bank_name [expr {double([[[lindex $bank_rows end] getBBox] yMin]) / $dbu}] \
            [expr {double([[[lindex $bank_rows 0] getBBox] yMin]) / $dbu}] $read_rows \
            [dict get $largest read] [dict get $largest other]]
    }
}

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
