source flow/settings.tcl
source flow/spares.tcl
source flow/eco2_settings.tcl

proc verdict {text code} {
    puts "spare_report: $text"
    exit $code
}

# INPUTS
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow fast}} {
    verdict "FAIL, CORNER must be slow or fast" 1
}
set corner $::env(CORNER)
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/eco2/flow/eco2.def"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/eco2/handoff/ibfb_$corner.spef"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/eco2/spare_report_$corner.rpt"}]
set libs [set ${corner}_libs]
foreach file [concat $lef_files $libs [list $def_file $spef_file $func_sdc $rc_settings]] {
    if {![file exists $file] || [file size $file] == 0} {
        verdict "FAIL, no $file" 1
    }
}

# ROUTED LAYOUT
set_thread_count 4
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
if {[catch {read_def $def_file} message]} {
    verdict "FAIL, $def_file could not be read: $message" 1
}
set ::clock_tree_built 1
read_sdc $func_sdc
if {[catch {read_spef $spef_file} message]} {
    verdict "FAIL, $spef_file could not be read: $message" 1
}
set block [ord::get_db_block]

# PARASITICS
# A clock driver that the SPEF leaves out, wholly or in part, would be timed
# without its wire, so it stops the report.
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set sections 0
set bare {}
foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
        incr sections
        continue
    }
    # Drivers are indented by one space, their loads by two
    if {!$sections || ![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[string map {\\ {}} $name] in $clock_ports || ([llength $pin] && [get_property $pin clocks] ne "")} {
        lappend bare [string map {\\ {}} $name]
    }
}
if {$sections != 2} {
    verdict "FAIL, the parasitic annotation report could not be read" 1
}
if {[llength $bare]} {
    verdict "FAIL, $spef_file leaves [llength $bare] clock drivers unannotated: [lrange $bare 0 4]" 1
}

# REGISTERS
set flop_clock {}
set flop_pins {}
set sram_pins {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set flop_pins $name {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[get_property [get_cells -of_objects $pin] is_memory]} {
            dict set sram_pins $iterm $name
            continue
        }
        if {[dict exists $flop_clock $iterm]} {
            verdict "FAIL, [get_full_name $pin] is clocked by both [dict get $flop_clock $iterm] and $name" 1
        }
        dict set flop_clock $iterm $name
        dict lappend flop_pins $name $iterm
    }
}
set clock_gates {}
foreach cell [get_cells -quiet -filter "is_clock_gate == 1" *] {
    lappend clock_gates [sta::sta_to_db_inst $cell]
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sta_pin {iterm} {
    sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# CLOCK TREES
# Each tree is walked from its port through the clock buffers and clock
# gates. A net is kept with the driver input that its clock arrives on.
set nets {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set port [lindex [get_full_name [get_property $clock sources]] 0]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        verdict "FAIL, clock $clock_name has no port net" 1
    }
    set queue [list [list [$bterm getNet] NULL 0]]
    set reached 0
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net reference gated
        set loads 0
        set buffers 0
        set flops {}
        set points {}
        foreach iterm [$net getITerms] {
            lappend points [list {*}[pin_point $iterm] $iterm]
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set name [$inst getName]
            set buffer [expr {[string match clkbuf_* $name] || [string match eco1_clock_buffer_* $name]}]
            if {$buffer || $inst in $clock_gates} {
                incr buffers $buffer
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend queue [list [$other getNet] $iterm [expr {$gated || !$buffer}]]
                    }
                }
            } elseif {[dict exists $flop_clock $iterm]} {
                lappend flops $iterm
            } elseif {![dict exists $sram_pins $iterm]} {
                verdict "FAIL, $clock_name reaches $name/[[$iterm getMTerm] getName], which is neither a clock buffer, a clock gate nor a register" 1
            }
        }
        incr reached [llength $flops]
        dict set nets [$net getName] [dict create clock $clock_name reference $reference gated $gated \
            loads $loads buffers $buffers flops $flops points $points]
    }
    if {$reached != [llength [dict get $flop_pins $clock_name]]} {
        verdict "FAIL, the $clock_name tree reaches $reached of its [llength [dict get $flop_pins $clock_name]] flops" 1
    }
}

# Candidates
# A leaf is offered only if it clocks a flop, since leaves of SRAM banks and
# clock gates run early on purpose. The port net is not offered because
# its driver lies outside the block.
set leaves {}
set uppers {}
set room {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    dict set leaves $clock_name {}
    dict set uppers $clock_name {}
    dict set room $clock_name [list 0 0 0]
}
dict for {name net} $nets {
    set clock_name [dict get $net clock]
    set loads [dict get $net loads]
    if {[dict get $net buffers] == 0} {
        lassign [dict get $room $clock_name] total open free
        incr total
        if {$loads < $clock_fanout && [llength [dict get $net flops]]} {
            incr open
            incr free [expr {$clock_fanout - $loads}]
            dict set leaves $clock_name $name [dict get $net points]
        }
        dict set room $clock_name [list $total $open $free]
    } elseif {$loads < $clock_fanout && [dict get $net reference] ne "NULL"} {
        dict set uppers $clock_name $name [dict get $net points]
    }
}
foreach clock [all_clocks] {
    if {![dict size [dict get $uppers [get_name $clock]]]} {
        verdict "FAIL, no clock net above the leaves of [get_name $clock] drives fewer than $clock_fanout pins" 1
    }
}

# SPARE CLUSTERS
set members {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\d+)_(.+)_(\d+)$} [$inst getName] -> column row kind index]} {
        dict lappend members [list $column $row] $inst
    }
}
if {![dict size $members]} {
    verdict "FAIL, $def_file holds no spare clusters" 1
}
if {[catch {spare_grid} points]} {
    verdict "FAIL, no spare grid: $points" 1
}
set grid {}
foreach point $points {
    lassign $point column row x y
    dict set grid [list $column $row] [list $x $y]
}
foreach key [dict keys $grid] {
    if {![dict exists $members $key]} {
        verdict "FAIL, grid point [join $key _] has no spare cluster" 1
    }
}

set clusters {}
set cells 0
foreach key [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $members]]] {
    set cluster spare_[join $key _]
    if {![dict exists $grid $key]} {
        verdict "FAIL, $cluster lies on no grid point" 1
    }
    set insts [dict get $members $key]
    incr cells [llength $insts]
    set flop ""
    set buffer ""
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {$flop eq "" && [string match ${cluster}_sdfrbp_1_* [$inst getName]] && $master eq "sg13g2_sdfrbp_1"} {
            set flop $inst
        }
        if {$buffer eq "" && [string match ${cluster}_buf_4_* [$inst getName]] && $master eq "sg13g2_buf_4"} {
            set buffer $inst
        }
    }
    if {$flop eq "" || $buffer eq ""} {
        verdict "FAIL, $cluster has no [expr {$flop eq "" ? "sg13g2_sdfrbp_1 flop" : "sg13g2_buf_4"}]" 1
    }
    set clock_pin [$flop findITerm CLK]
    set input [$buffer findITerm A]
    set output [$buffer findITerm X]
    foreach iterm [list $clock_pin $input] {
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL"} {
            verdict "FAIL, $pin_name is unconnected" 1
        }
        if {[dict exists $nets [[$iterm getNet] getName]]} {
            verdict "FAIL, $pin_name is already on the clock net [[$iterm getNet] getName]" 1
        }
    }
    if {[$output getNet] ne "NULL"} {
        verdict "FAIL, [$buffer getName]/X already drives [[$output getNet] getName]" 1
    }

    # Bounding box centre
    set box [[lindex $insts 0] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    foreach inst $insts {
        set box [$inst getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    set centre_x [ord::dbu_to_microns [expr {($x_min + $x_max) / 2}]]
    set centre_y [ord::dbu_to_microns [expr {($y_min + $y_max) / 2}]]
    lassign [dict get $grid $key] grid_x grid_y
    dict set clusters $cluster [dict create grid_x $grid_x grid_y $grid_y centre_x $centre_x centre_y $centre_y \
        apart [expr {abs($centre_x - $grid_x) + abs($centre_y - $grid_y)}] \
        flop $flop buffer $buffer clock_pin $clock_pin input $input output $output tie [$input getNet]]
}

# NEAREST NETS
# Distances are Manhattan, from the flop's CLK to a leaf and from the
# buffer's A to a net above, each to the nearest pin of the net. The nets
# are ranked nearest first, and lsort keeps the order of the tree walk
# among equal distances.
proc ranked {iterm candidates} {
    lassign [pin_point $iterm] x y
    set ranking {}
    dict for {name points} $candidates {
        set best {}
        foreach point $points {
            lassign $point pin_x pin_y tap
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $name $tap]
            }
        }
        lappend ranking $best
    }
    return [lsort -integer -index 0 $ranking]
}

set choices {}
dict for {cluster spare} $clusters {
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        dict set choices $cluster $clock_name leaf [lindex [ranked [dict get $spare clock_pin] [dict get $leaves $clock_name]] 0]
        dict set choices $cluster $clock_name uppers [ranked [dict get $spare input] [dict get $uppers $clock_name]]
    }
}

# SPEF ARRIVALS
proc arrival {iterm edge} {
    set value [get_property [sta_pin $iterm] arrival_${edge}_rise]
    if {![string is double -strict $value]} {
        verdict "FAIL, no rising arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
    return $value
}

set ranges {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set pins [dict get $flop_pins $clock_name]
    if {![llength $pins]} {
        verdict "FAIL, $clock_name clocks no flop" 1
    }
    set early [lmap pin $pins {arrival $pin min}]
    set late [lmap pin $pins {arrival $pin max}]
    dict set ranges $clock_name [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [llength $pins]]
}

set results {}
dict for {cluster by_clock} $choices {
    dict for {clock_name choice} $by_clock {
        set leaf [dict get $choice leaf]
        if {[llength $leaf]} {
            set flops [dict get $nets [lindex $leaf 1] flops]
            dict set results $cluster $clock_name leaf_arrival \
                [tcl::mathfunc::max {*}[lmap pin $flops {arrival $pin max}]]
        }
    }
}

# Any pin of a net above can be a tap
set taps {}
dict for {clock_name candidates} $uppers {
    dict for {name points} $candidates {
        foreach point $points {
            set tap [lindex $point 2]
            dict set taps $tap net $name
            dict set taps $tap spef [list [arrival $tap min] [arrival $tap max]]
        }
    }
}

# WHAT-IF
# estimate_parasitics replaces the SPEF on every net, so the SPEF arrivals
# are all taken above. The buffer route is then timed as the SPEF arrival
# at the tap (the nearest pin of the joined net) plus the estimated delay
# from the net driver's input to the spare flop with the buffer joined,
# less the estimated delay from that input to the tap without it. The
# joined net and the new one come from placement while the rest of the
# tree keeps its extracted delays, and the driver's extra load is counted.
# The netlist changes are made in memory only and never written.
source $rc_settings
estimate_parasitics -placement
dict for {tap entry} $taps {
    set reference [dict get $nets [dict get $entry net] reference]
    dict set taps $tap base [list [expr {[arrival $tap min] - [arrival $reference min]}] \
        [expr {[arrival $tap max] - [arrival $reference max]}]]
}

dict for {cluster spare} $clusters {
    set net [odb::dbNet_create $block ${cluster}_whatif]
    [dict get $spare clock_pin] disconnect
    [dict get $spare clock_pin] connect $net
    [dict get $spare output] connect $net
    est::estimate_parasitic_net [sta::find_net ${cluster}_whatif]
}

# SKEW
# The new flop is held to the flop skew limit against the flops of its
# clock, as the larger of the spread of the earliest and of the latest
# arrivals.
proc skew {range early late} {
    lassign $range early_min early_max late_min late_max
    expr {max(max($early_max, $early) - min($early_min, $early), max($late_max, $late) - min($late_min, $late))}
}

# SEARCH
# For each cluster and clock the nets above are tried nearest first. A
# net already taken in a round is passed over for the next one, so the
# search of an item ends only when every net nearer than its nearest
# fitting net has been tried, or every net has been tried without a fit.
set search {}
dict for {cluster by_clock} $choices {
    dict for {clock_name choice} $by_clock {
        set untried {}
        for {set index 0} {$index < [llength [dict get $choice uppers]]} {incr index} {
            lappend untried $index
        }
        dict set search $cluster $clock_name [dict create untried $untried fit ""]
    }
}

# Two buffers on one net would load each other's driver, and a buffer on
# a net slows the input slew of every driver below it, which subtracting
# the arrival at the driver input does not cancel. A round therefore never
# joins two nets of one line of descent, and joins each buffer to one
# clock only. Each round estimates the joined nets alone.
# est::estimate_parasitic_net crashes unless a full estimate has run
# first, and it leaves the timer's delays in place, so they are
# invalidated by hand before the arrivals are read.
set ancestors {}
dict for {name net} $nets {
    set line {}
    set reference [dict get $net reference]
    while {$reference ne "NULL"} {
        set parent [[$reference getNet] getName]
        lappend line $parent
        set reference [dict get $nets $parent reference]
    }
    dict set ancestors $name $line
}

set rounds 0
set trials 0
while {1} {
    set round {}
    set joined {}
    set covered {}
    dict for {cluster by_clock} $search {
        dict for {clock_name state} $by_clock {
            set fit [dict get $state fit]
            foreach index [dict get $state untried] {
                if {$fit ne "" && $index > $fit} {
                    break
                }
                set net [lindex [dict get $choices $cluster $clock_name uppers] $index 1]
                set line [dict get $ancestors $net]
                set clash [dict exists $covered $net]
                foreach parent $line {
                    set clash [expr {$clash || [dict exists $joined $parent]}]
                }
                if {!$clash} {
                    lappend round [list $cluster $clock_name $index $net]
                    dict set joined $net 1
                    foreach name [list $net {*}$line] {
                        dict set covered $name 1
                    }
                    break
                }
            }
            if {[llength $round] && [lindex $round end 0] eq $cluster} {
                break
            }
        }
    }
    if {![llength $round]} {
        break
    }

    foreach item $round {
        lassign $item cluster clock_name index net
        set input [dict get $clusters $cluster input]
        $input disconnect
        $input connect [$block findNet $net]
        est::estimate_parasitic_net [sta::find_net $net]
    }
    sta::delays_invalid
    incr rounds
    incr trials [llength $round]

    foreach item $round {
        lassign $item cluster clock_name index net
        set spare [dict get $clusters $cluster]
        set clock_pin [dict get $spare clock_pin]
        if {$clock_name ni [lmap other [get_property [sta_pin $clock_pin] clocks] {get_name $other}]} {
            verdict "FAIL, $clock_name does not reach [[dict get $spare flop] getName] through $net" 1
        }
        set reference [dict get $nets $net reference]
        set tap [lindex [dict get $choices $cluster $clock_name uppers] $index 2]
        lassign [dict get $taps $tap spef] tap_early tap_late
        lassign [dict get $taps $tap base] base_early base_late
        set early [expr {$tap_early + [arrival $clock_pin min] - [arrival $reference min] - $base_early}]
        set late [expr {$tap_late + [arrival $clock_pin max] - [arrival $reference max] - $base_late}]
        set skew [skew [dict get $ranges $clock_name] $early $late]
        dict set results $cluster $clock_name trials $index [list $early $late $skew]

        set state [dict get $search $cluster $clock_name]
        dict set state untried [lsearch -all -inline -not -exact [dict get $state untried] $index]
        set fit [dict get $state fit]
        if {$skew <= $clock_skew_limit && ($fit eq "" || $index < $fit)} {
            dict set state fit $index
        }
        dict set search $cluster $clock_name $state
    }

    # Back to the tie cells
    foreach item $round {
        lassign $item cluster clock_name index net
        set input [dict get $clusters $cluster input]
        $input disconnect
        $input connect [dict get $clusters $cluster tie]
        est::estimate_parasitic_net [sta::find_net $net]
    }
}

# TABLE
# The offset is how far the latest arrival on the nearest net lies outside
# the present range.
proc net_columns {nets name distance} {
    list $name [dict get $nets $name loads] [format %.2f [ord::dbu_to_microns $distance]] \
        [expr {[dict get $nets $name gated] ? "yes" : "no"}]
}

set lines {}
dict for {cluster by_clock} $choices {
    set spare [dict get $clusters $cluster]
    dict for {clock_name choice} $by_clock {
        lassign [dict get $ranges $clock_name] early_min early_max late_min late_max
        if {![dict exists $results $cluster $clock_name trials 0]} {
            verdict "FAIL, the nearest net above was never timed for $cluster on $clock_name" 1
        }
        lassign [dict get $results $cluster $clock_name trials 0] early late skew
        set offset [expr {$late > $late_max ? $late - $late_max : ($late < $late_min ? $late - $late_min : 0.0)}]
        set fits [expr {$skew <= $clock_skew_limit ? "yes" : "no"}]
        dict set results $cluster $clock_name offset $offset
        dict set results $cluster $clock_name fits $fits

        lassign [dict get $choice leaf] leaf_distance leaf_net
        if {$leaf_net eq ""} {
            set leaf [list - - - - -]
        } else {
            set leaf [list $leaf_net [dict get $nets $leaf_net loads] [format %.2f [ord::dbu_to_microns $leaf_distance]] \
                [format %.3f [dict get $results $cluster $clock_name leaf_arrival]] \
                [expr {[dict get $nets $leaf_net gated] ? "yes" : "no"}]]
        }
        lassign [lindex [dict get $choice uppers] 0] upper_distance upper_net
        set upper [net_columns $nets $upper_net $upper_distance]

        set fit [dict get $search $cluster $clock_name fit]
        if {$fit eq ""} {
            set found [list none - - - - -]
        } else {
            lassign [lindex [dict get $choice uppers] $fit] fit_distance fit_net
            lassign [dict get $results $cluster $clock_name trials $fit] fit_early fit_late fit_skew
            set found [list {*}[net_columns $nets $fit_net $fit_distance] [format %.3f $fit_late] [format %.3f $fit_skew]]
            dict set results $cluster $clock_name fit_um [ord::dbu_to_microns $fit_distance]
        }
        lappend lines [list $cluster [format %.2f [dict get $spare grid_x]] [format %.2f [dict get $spare grid_y]] \
            [format %.2f [dict get $spare centre_x]] [format %.2f [dict get $spare centre_y]] \
            [format %.2f [dict get $spare apart]] $clock_name {*}$leaf {*}$upper \
            [format %.3f $late] [format %+.3f $offset] [format %.3f $skew] $fits {*}$found]
    }
}

# REPORT
set header {cluster grid_x grid_y centre_x centre_y apart clock leaf_net leaf_pins leaf_um leaf_ns leaf_gated
    upper_net upper_pins upper_um upper_gated buffer_ns offset_ns skew_ns fits
    fit_net fit_pins fit_um fit_gated fit_ns fit_skew_ns}
set widths [lmap column $header {string length $column}]
foreach line $lines {
    set widths [lmap width $widths value $line {expr {max($width, [string length $value])}}]
}
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Generated by scripts/spare_report.tcl from the release 1.2 layout, $corner corner, $def_file, $spef_file"
dict for {clock_name range} $ranges {
    lassign $range early_min early_max late_min late_max count
    puts $report [format "%s: %d flops, latest arrival %.3f to %.3f ns, earliest %.3f to %.3f ns, skew %.3f ns, limit %.3f ns" \
        $clock_name $count $late_min $late_max $early_min $early_max \
        [expr {max($late_max - $late_min, $early_max - $early_min)}] $clock_skew_limit]
}
puts $report "Distances in um, arrivals in ns (latest rising edge), nets with fewer than $clock_fanout pins only."
puts $report "buffer_ns is the spare flop's arrival with its sg13g2_buf_4 on upper_net, skew_ns the flop skew of the clock with it."
puts $report "fit_net is the nearest net above the leaves on which that route keeps the skew within the limit, or none if no such net in the layout does."
puts $report ""
puts $report [string trimright [join [lmap column $header width $widths {format %-*s $width $column}] "  "]]
foreach line $lines {
    puts $report [string trimright [join [lmap value $line width $widths {format %-*s $width $value}] "  "]]
}
close $report

# SUMMARY
set reach 150.0
puts [format "spare_report: %s clusters %d of %d grid points, %d cells" $corner [dict size $clusters] [dict size $grid] $cells]
dict for {clock_name range} $ranges {
    lassign $range early_min early_max late_min late_max count
    lassign [dict get $room $clock_name] total open free
    set near 0
    set fitting 0
    set found_near 0
    set found 0
    set worst {0.0 -}
    dict for {cluster by_clock} $results {
        set leaf [dict get $choices $cluster $clock_name leaf]
        if {[llength $leaf] && [ord::dbu_to_microns [lindex $leaf 0]] <= $reach} {
            incr near
        }
        if {[dict get $by_clock $clock_name fits] eq "yes"} {
            incr fitting
        }
        if {[dict exists $by_clock $clock_name fit_um]} {
            incr found
            if {[dict get $by_clock $clock_name fit_um] <= $reach} {
                incr found_near
            }
        }
        set offset [dict get $by_clock $clock_name offset]
        if {abs($offset) > abs([lindex $worst 0])} {
            set worst [list $offset $cluster]
        }
    }
    puts [format "spare_report: %s %s flops %d, latest arrival %.3f to %.3f ns, skew %.3f ns" $corner $clock_name $count \
        $late_min $late_max [expr {max($late_max - $late_min, $early_max - $early_min)}]]
    puts [format "spare_report: %s %s leaves with room %d of %d (%d free pins), clusters with one within %.0f um %d of %d" \
        $corner $clock_name $open $total $free $reach $near [dict size $clusters]]
    puts [format "spare_report: %s %s buffer route within %.3f ns skew at %d of %d clusters, worst arrival offset %+.3f ns (%s)" \
        $corner $clock_name $clock_skew_limit $fitting [dict size $clusters] {*}$worst]
    puts [format "spare_report: %s %s net above with a fitting buffer route within %.0f um at %d of %d clusters, at any distance %d" \
        $corner $clock_name $reach $found_near [dict size $clusters] $found]
}
puts "spare_report: $corner $trials buffer routes timed in $rounds rounds"
verdict "done, [llength $lines] lines in $report_file" 0
