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
set fast_libs [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set rc_settings $platform/setRC.tcl
set rcx_rules $platform/IHP_rcx_patterns.rules
set rc_spread {slow 1.12 fast 0.88}  ;# extraction at each corner over nominal
set netlist build/synth/ibfb.v
set func_sdc constraints/ibfb_func.sdc
set shift_sdc constraints/ibfb_shift.sdc
set flow_sdc constraints/ibfb_flow.sdc
set flow_dir build/flow
set report_dir build/flow/reports

set_thread_count 8

# FLOORPLAN
set site CoreSite
set start_utilization 0.54
set die_aspect 4.0                 ;# width over height
set frozen_die_height 604.80       ;# outline at RTL freeze, 2419.20 x 604.80 um
set spare_area 0.0                 ;# spare clusters placed before global placement, um2
set margin_x 20.16                 ;# whole sites and tracks
set margin_y 22.68                 ;# whole rows from the die origin
set track_pitch_x 0.48             ;# site width, vertical layers
set track_pitch_y 0.42             ;# a ninth of the row, horizontal layers
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set bank_pair_gap 20.0             ;# between banks on one side
set bank_gap_least 100.0           ;# gap for the slice pins, clk and their buffers
set macro_halo 10.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set bus_pin_pitch 4.80             ;# slice and kick buses, ten vertical tracks
set clock_pin_offset 5             ;# clk west of slice bit 0, in bus pitches
set pin_width 0.20                 ;# vertical pins on the north and south edges
set pin_length 0.72

# POWER GRID
set rail_width 0.44                ;# the cells' own supply pins
set strap_width 4.0                ;# TopMetal1, north-south, block supply pins
set strap_pitch 100.0
set macro_belt_width 2.0           ;# Metal5 across the SRAM supply pins
set macro_belt_pitch 20.0
set rail_via_options {}            ;# add_pdn_connect options of the stacks from the rails to the straps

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
set scan_gate sg13g2_and2_1        ;# scan output, low outside scan_mode
set scan_fanout 8                  ;# the library's fanout limit

# PLACEMENT
set datapath_units {u_forward u_mac u_inverse}
set datapath_anchors {u_inverse kick_*}   ;# unit centred over the pins it drives
set setting_copies {u_sequencer.phase_copy* u_forward}   ;# copy and the unit that reads it
set column_gap 12.0                ;# least room for logic between datapath columns
set site_tolerance 5.0
set bank_register_rows 0           ;# rows under each bank's keep-out held for its pin registers
set place_density 0.65

# CLOCK TREE
set clock_fanout 8                 ;# the library's fanout limit binds the tree too
set clock_skew_limit 0.15
set bank_clock_buffer ""           ;# cell of one buffer for each bank and its pin registers; none if empty
set bank_clock_level 0             ;# repeaters between the macro's clock net and its registers
set bank_clock_lead_limit 0.25     ;# ns that such a macro may lead its read-data registers

# Options that only the layout tool in use takes stand with the tools.
set clock_tree_options {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
    source $::env(LAYOUT_OPTIONS)
}

# REPAIR
# The SRAM inputs need up to 1.4 ns of hold at the slow corner, and sign-off
# extracts the fast corner 12% lighter than the flow estimates it, so hold
# is padded by 0.1 ns before the route.
set hold_margin 0.1
set setup_margin 0.05
set eco_hold_margin 0.085          ;# on sign-off's own parasitics, above the 0.079 ns that the layout of 03ff5c2 kept
set eco_setup_margin 0.0           ;# on sign-off's own parasitics; 0 repairs only what fails

# ROUTING
# Metal1 carries the rails and the cell pins, so routes start on Metal2.
set signal_layers Metal2-Metal5
set route_adjustment 0.3           ;# placement, all layers
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10              ;# percent below the antenna ratio
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# STAGES
# A stage after the clock tree loads both corners, as "slow fast".
proc load_stage {stage {sdc ""} {corners slow}} {
    global slow_libs fast_libs flow_dir func_sdc rc_settings
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [set ${corner}_libs] {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib $slow_libs {
            read_liberty $lib
        }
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
            set branch [odb::dbNet_create $block ${prefix}_invert_net]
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
            set branch [odb::dbNet_create $block ${name}_net]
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

# Setup at the slow corner and hold at the fast one, as reports and as
# figures in the log. With one corner loaded, both come from it.
proc report_stage {stage} {
    global report_dir
    file mkdir $report_dir
    set slow {}
    set fast {}
    if {[llength [sta::corners]] > 1} {
        set slow {-corner slow}
        set fast {-corner fast}
    }
    report_checks -path_delay max {*}$slow -group_path_count 20 -fields {slew cap fanout} -digits 3 \
        > $report_dir/${stage}_setup.rpt
    report_checks -path_delay min {*}$fast -group_path_count 20 -fields {slew cap fanout} -digits 3 \
        > $report_dir/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.rpt
    puts [format "%s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $stage \
        [sta::worst_slack -max {*}$slow] [sta::total_negative_slack -max {*}$slow] \
        [sta::worst_slack -min {*}$fast] [sta::total_negative_slack -min {*}$fast]]
    set cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE_SPACER} && ![$master isBlock]} {
            incr cells
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    puts [format "%s: %d cells of %.0f um2 besides the banks" $stage $cells $area]
    report_design_area
}

# A net named like an instance makes the netlist and the parasitics
# ambiguous to the readers downstream, so a stage that writes them stops.
proc check_names {} {
    set block [ord::get_db_block]
    set clashes {}
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            lappend clashes [$net getName]
        }
    }
    if {[llength $clashes]} {
        error "[llength $clashes] nets are named like instances, such as [lrange $clashes 0 4]"
    }
}

# LEVEL SETTINGS
# A level synthesized and laid out on its own reads its own settings after
# these, from the file that LEVEL_SETTINGS names. Such a level may add a
# script to a stage in stage_additions, which flow/level_stage.tcl runs.
set stage_additions {}
if {[info exists ::env(LEVEL_SETTINGS)]} {
    source $::env(LEVEL_SETTINGS)
}
