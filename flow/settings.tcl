# DESIGN
# The standard cells are read from the flow platform's copy of the kit, the
# views that sign-off reads too. The SRAM comes from the kit itself.
set design ibfb
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set lef_files [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/$sram_master.lef]
set slow_libs [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set rc_settings $platform/setRC.tcl
set netlist build/synth/ibfb.v
set func_sdc constraints/ibfb_func.sdc
set shift_sdc constraints/ibfb_shift.sdc
set flow_dir build/flow
set report_dir build/flow/reports

set_thread_count 8

# FLOORPLAN
set site CoreSite
set start_utilization 0.54
set die_aspect 4.0                 ;# width over height
set margin_x 20.16                 ;# whole sites and tracks
set margin_y 22.68                 ;# whole rows from the die origin
set track_pitch_x 0.48             ;# site width, vertical layers
set track_pitch_y 0.42             ;# a ninth of the row, horizontal layers
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set bank_centre_gap 250.0
set bank_pair_gap 20.0
set macro_halo 10.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set slice_pin_span 200.0           ;# north edge, inside the centre gap
set kick_pin_span 300.0            ;# south edge, under the centre

# POWER GRID
set rail_width 0.44                ;# the cells' own supply pins
set strap_width 4.0                ;# TopMetal1, north-south, block supply pins
set strap_pitch 100.0
set macro_belt_width 2.0           ;# Metal5 across the SRAM supply pins
set macro_belt_pitch 20.0

# SCAN
set scan_chain_clocks {clk clk clk clk clk clk reg_clk reg_clk}
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set sync_first_stage {*.stage1$*}  ;# first flop of ibfb_sync and ibfb_reset_sync
set scan_column_width 20.0         ;# serpentine step of a chain
set scan_buffer sg13g2_buf_4
set scan_fanout 8                  ;# the library's fanout limit

# PLACEMENT
set datapath_units {u_forward u_mac u_inverse}
set column_gap 10.0                ;# least room for logic between datapath columns
set site_tolerance 5.0
set place_density 0.65

# ROUTING
# Metal1 carries the rails and the cell pins, so routes start on Metal2.
set signal_layers Metal2-Metal5
set route_adjustment 0.3

# STAGES
proc load_stage {stage {sdc ""}} {
    global slow_libs flow_dir func_sdc rc_settings
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_db $flow_dir/$stage.odb
    read_sdc [expr {$sdc eq "" ? $func_sdc : $sdc}]
    source $rc_settings
}

proc save_stage {stage} {
    global flow_dir
    write_db $flow_dir/$stage.odb
    write_def $flow_dir/$stage.def
}

# BUFFER TREES
# A buffer or inverter: input A and one output, X or Y.
proc repeater_output {inst} {
    if {[llength [$inst getITerms]] > 4 || [$inst findITerm A] eq "NULL"} {
        return NULL
    }
    foreach pin {X Y} {
        if {[set output [$inst findITerm $pin]] ne "NULL"} {
            return $output
        }
    }
    return NULL
}

# The net at the head of the repeaters that drive this one.
proc tree_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [repeater_output $driver] eq "NULL"} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# The loads behind the repeaters on a net, which are removed, as two lists:
# those that see the net upright and those that see it inverted.
proc tree_loads {net {inverted 0}} {
    set loads {{} {}}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [repeater_output $inst]
        if {$output ne "NULL"} {
            set inner [$output getNet]
            set flip [expr {$inverted ^ ([[$output getMTerm] getName] eq "Y")}]
            lassign [tree_loads $inner $flip] upright turned
            lset loads 0 [concat [lindex $loads 0] $upright]
            lset loads 1 [concat [lindex $loads 1] $turned]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $inner
        } else {
            lset loads $inverted end+1 $iterm
        }
    }
    return $loads
}

# A tree built by place: loads in column order are grouped by scan_fanout
# under a buffer at their centre, level by level, until the net drives at
# most scan_fanout buffers. Loads that saw the net inverted get one inverter
# and a tree of their own. Returns the loads left on the net.
proc buffer_tree {net prefix {loads ""}} {
    global scan_buffer scan_fanout scan_column_width
    set block [ord::get_db_block]
    set db [ord::get_db]
    set master [$db findMaster $scan_buffer]
    set column [expr {round($scan_column_width * [$block getDbUnitsPerMicron])}]
    if {$loads eq ""} {
        lassign [tree_loads $net] loads turned
        if {[llength $turned]} {
            set inverter [odb::dbInst_create $block [$db findMaster [string map {buf inv} $scan_buffer]] ${prefix}_invert]
            set branch [odb::dbNet_create $block ${prefix}_invert]
            [$inverter findITerm A] connect $net
            [$inverter findITerm Y] connect $branch
            set box [[[lindex $turned 0] getInst] getBBox]
            $inverter setLocation [$box xMin] [$box yMin]
            $inverter setPlacementStatus PLACED
            buffer_tree $branch ${prefix}_inverted $turned
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    set level 0
    while {[llength $loads] > $scan_fanout} {
        set ordered {}
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set step [expr {$x / $column}]
            lappend ordered [list $iterm $step [expr {$step % 2 ? -$y : $y}] $x $y]
        }
        set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]
        set next {}
        for {set first 0} {$first < [llength $ordered]} {incr first $scan_fanout} {
            set group [lrange $ordered $first [expr {$first + $scan_fanout - 1}]]
            set name "${prefix}_${level}_[llength $next]"
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block $name]
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                lassign $entry iterm step key x y
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $branch
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm X] connect $branch
            [$buffer findITerm A] connect $net
            lappend next [$buffer findITerm A]
        }
        set loads $next
        incr level
    }
    return $loads
}
