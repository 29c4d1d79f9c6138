source flow/settings.tcl
set_thread_count 4

proc fail {message} {
    puts "power_estimate: FAIL, $message"
    exit 1
}

# INPUTS
foreach name {POWER_LAYOUT POWER_STAGE POWER_ACTIVITY POWER_SCOPE POWER_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "no $name"
    }
}
set layout $::env(POWER_LAYOUT)
set stage $::env(POWER_STAGE)
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
set output_dir $::env(POWER_DIR)
file mkdir $output_dir
set spef ""
if {[info exists ::env(POWER_SPEF)]} {
    set spef $::env(POWER_SPEF)
}
foreach file [concat $layout $activity $spef] {
    if {![file exists $file]} {
        fail "no $file"
    }
}

# LIBRARIES AND LAYOUT
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    foreach lef $lef_files {
        read_lef $lef
    }
    read_def $layout
}
set block [ord::get_db_block]

# CONSTRAINTS
# Clocks stay ideal until a stage holds the tree, as the flow times them.
set placement_stages {floorplan scan_swap pdn place_sites global_place scan_stitch detail_place}
set ::clock_tree_built [expr {$stage ni $placement_stages}]
read_sdc $func_sdc

# PARASITICS
# A database that kept its global routes is estimated on them. A DEF keeps
# none, so it is estimated on placement.
source $rc_settings
set_routing_layers -signal $signal_layers
set routed_globally 0
if {[file extension $layout] eq ".odb"} {
    foreach net [$block getNets] {
        if {[llength [$net getGuides]]} {
            set routed_globally 1
            break
        }
    }
}
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted, [file tail $spef]"
} elseif {$routed_globally} {
    estimate_parasitics -global_routing
    set parasitics "estimated on global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated on placement"
}

# ACTIVITY
# The simulator writes one net a line, each with its time high (T1) and
# its toggle count (TC), in the scopes of the bench. Nets below the design's
# scope are kept by their names relative to it.
set channel [open $activity]
set path {}
set timescale_ns ""
set duration ""
set number 0
set toggles [dict create]
while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {$line in {(SAIFILE (NET}} {
        lappend path [string range $line 1 end]
        continue
    }
    if {[regexp {^\(INSTANCE\s+(\S+)$} $line -> instance]} {
        lappend path [regsub -all {\\(.)} $instance {\1}]
        continue
    }
    if {$line eq ")"} {
        set path [lrange $path 0 end-1]
        continue
    }
    if {[regexp {^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\M} $line]} {
        continue
    }
    if {[regexp {^\(TIMESCALE\s+([0-9.]+)\s*(s|ms|us|ns|ps|fs)\)$} $line -> value unit]} {
        set timescale_ns [expr {$value * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
        continue
    }
    if {[regexp {^\(DURATION\s+([0-9.]+)\)$} $line -> duration]} {
        continue
    }
    if {[lindex $path end] eq "NET" && [regexp {^\((\S+)\s+(.*)\)$} $line -> net fields]
        && [regexp {\(T1\s+([0-9]+)\)} $fields -> high]
        && [regexp {\(TC\s+([0-9]+)\)} $fields -> count]} {
        set scope_path [join [lrange $path 1 end-1] /]
        if {$scope_path eq $scope || [string match $scope/* $scope_path]} {
            set name [regsub -all {\\(.)} $net {\1}]
            set inner [string range $scope_path [string length $scope] end]
            dict set toggles [string trimleft $inner/$name /] [list $count $high]
        }
        continue
    }
    fail "line $number of $activity not understood: $line"
}
close $channel
if {$timescale_ns eq "" || $duration eq "" || $duration <= 0} {
    fail "no time scale or duration in $activity"
}
if {[dict size $toggles] == 0} {
    fail "no net of $scope in $activity"
}
set window_ns [expr {$duration * $timescale_ns}]

# Every pin takes the activity of its net, in toggles a nanosecond and the
# share of the window that it is high.
set_cmd_units -time ns
set net_pins [dict create]
foreach pin [get_pins -hierarchical *] {
    set net [$pin net]
    if {$net ne "NULL"} {
        dict lappend net_pins [string map {\\ {}} [get_full_name $net]] $pin
    }
}
set missing 0
dict for {name pins} $net_pins {
    if {![dict exists $toggles $name]} {
        incr missing
        continue
    }
    lassign [dict get $toggles $name] count high
    set_power_activity -pins $pins -density [expr {$count / $window_ns}] -duty [expr {$high * $timescale_ns / $window_ns}]
}

# ANNOTATION
# A pin counts when the power is computed with its simulated activity. The
# timer overrules it with the clock's own rate on a clock network that no
# gate cell stops, and with zero on a constant of the constraints, so such
# a pin counts only where the simulation agrees within 1%. The banks'
# outputs and the buffers behind them keep no activity at all, because the
# timer does not carry activity through a macro from its clock.
set pins 0
set annotated 0
set overruled 0
foreach inst [get_cells -hierarchical *] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -of_objects $inst] {
        set net [$pin net]
        if {[$pin is_pwr_gnd] || $net eq "NULL"} {
            continue
        }
        incr pins
        lassign [get_property $pin activity] used duty origin
        set name [string map {\\ {}} [get_full_name $net]]
        if {$origin eq "user"} {
            incr annotated
        } elseif {$origin in {clock constant} && [dict exists $toggles $name]} {
            set simulated [expr {1e9 * [lindex [dict get $toggles $name] 0] / $window_ns}]
            if {abs($used - $simulated) <= 0.01 * max($simulated, 1.0)} {
                incr annotated
            } else {
                incr overruled
            }
        }
    }
}

# POWER
report_power > $output_dir/power.rpt
report_power -format json -digits 6 > $output_dir/power.json
package require json
set channel [open $output_dir/power.json]
set groups [json::json2dict [read $channel]]
close $channel
puts "power_estimate: stage $stage of [file tail $layout], parasitics $parasitics"
puts [format "power_estimate: activity of %d nets over %.3f ns, %d nets of the layout not in it" \
    [dict size $toggles] $window_ns $missing]
foreach {figure group field} {
    total Total total
    internal Total internal
    switching Total switching
    leakage Total leakage
    clock Clock total
    sequential Sequential total
    combinational Combinational total
    macro Macro total
} {
    puts [format "power_estimate: %s %.3f mW" $figure [expr {1000.0 * [dict get $groups $group $field]}]]
}

# INSTANCE POWER
# One row an instance, in the columns of sign-off's instance table, from the
# same annotation. The rows add up to the sum of the report's group rows,
# from which its total row can be a few tenths of a microwatt off, so they
# are held to the total within 0.01 %.
set scene [sta::cmd_scene]
set sums [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
set rows {}
foreach inst [get_cells -hierarchical *] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    foreach field {internal switching leakage total} {
        dict set sums $field [expr {[dict get $sums $field] + [set $field]}]
    }
    lappend rows [format "%s\t%s\t%.12e\t%.12e\t%.12e\t%.12e" [string map {\\ {}} [get_full_name $inst]] \
        [get_property $inst ref_name] $internal $switching $leakage $total]
}
set channel [open $output_dir/instances.tsv w]
puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $channel [join [lsort $rows] \n]
close $channel
foreach field {internal switching leakage total} {
    set design_value [dict get $groups Total $field]
    set sum [dict get $sums $field]
    if {abs($sum - $design_value) > 1e-4 * abs([dict get $groups Total total])} {
        fail [format "the instances' %s power adds up to %.6f mW, the design has %.6f mW" \
            $field [expr {1000.0 * $sum}] [expr {1000.0 * $design_value}]]
    }
}
puts [format "power_estimate: %d instances add up to %.3f mW in instances.tsv, %.2f uW from the total" \
    [llength $rows] [expr {1000.0 * [dict get $sums total]}] \
    [expr {1e6 * ([dict get $sums total] - [dict get $groups Total total])}]]

set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "power_estimate: annotated %.2f %% of %d pins, %d at a clock rate or constant that the simulation contradicts" \
    $share $pins $overruled]
if {$share < 95.0} {
    fail [format "only %.2f %% of the pins are annotated, below 95 %%" $share]
}
