set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/flow/eco.def"}]
set activity_file [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : "build/checks/activity/workload.saif"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/checks/ir"}]
set limit_fraction 0.03            ;# of the supply, on each rail
set least_annotated 0.95           ;# share of registers that the workload must cover

proc verdict {text code} {
    puts "ir_corners: $text"
    exit $code
}

foreach file [list $def_file $activity_file] {
    if {![file exists $file] || [file size $file] == 0} {
        verdict "FAIL, no $file" 1
    }
}
file mkdir $report_dir

# CORNERS
set_thread_count 4
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
set supply {slow 1.08 fast 1.32}

read_def $def_file
read_sdc constraints/ibfb_func.sdc

# PARASITICS
# A routed database is extracted here. A placed one gets estimates, and the
# verdict says so.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted parasitics"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
}

# WORKLOAD ACTIVITY
# The RTL workload gives toggles and time high for every signal by its RTL
# path. Register outputs and input ports are annotated from it, and the
# activity of all other pins is propagated through the cells.
set file [open $activity_file]
set path {}
set kinds {}
set toggles {}
set duration 0
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} {
        continue
    }
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend path [string map {\\ {}} $name]
        lappend kinds instance
        continue
    }
    if {[regexp {^\((NET|PORT)$} $line]} {
        lappend kinds section
        continue
    }
    if {$line eq ")"} {
        if {[lindex $kinds end] eq "instance"} {
            set path [lrange $path 0 end-1]
        }
        set kinds [lrange $kinds 0 end-1]
        continue
    }
    if {[regexp {^\((\S+)\s.*\(T1\s+(\d+)\).*\(TC\s+(\d+)\)} $line -> name high count]} {
        set name [join [concat [lrange $path 2 end] [string map {\\ {}} $name]] .]
        dict set toggles $name [list $high $count]
    }
}
close $file
if {$duration == 0 || [dict size $toggles] == 0} {
    verdict "FAIL, no activity in $activity_file" 1
}

# The duration is in picoseconds, and densities are given per nanosecond.
set duration_ns [expr {$duration / 1000.0}]
set registers 0
set annotated 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
        continue
    }
    incr registers
    set name [string map {\\ {}} [lindex [split [$inst getName] $] 0]]
    if {![dict exists $toggles $name]} {
        continue
    }
    lassign [dict get $toggles $name] high count
    set_power_activity -pins [get_pins "[$inst getName]/Q"] \
        -density [expr {$count / $duration_ns}] -duty [expr {double($high) / $duration}]
    incr annotated
}
set ports 0
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input" || $name in {clk reg_clk} || ![dict exists $toggles $name]} {
        continue
    }
    lassign [dict get $toggles $name] high count
    set_power_activity -input_ports $port \
        -density [expr {$count / $duration_ns}] -duty [expr {double($high) / $duration}]
    incr ports
}
set coverage [expr {$registers ? double($annotated) / $registers : 0.0}]
puts [format "ir_corners: activity of %d of %d registers and %d input ports over %.1f us of the workload" \
    $annotated $registers $ports [expr {$duration_ns / 1000.0}]]
if {$coverage < $least_annotated} {
    verdict [format "FAIL, the workload covers only %.0f%% of the registers" [expr {100.0 * $coverage}]] 1
}

# DROP
# The TopMetal1 straps are the block's supply pins, so they are the sources.
set results {}
set misses 0
dict for {corner voltage} $supply {
    report_power -scene $corner > $report_dir/power_$corner.rpt
    set total [lindex [sta::design_power [sta::find_scene $corner]] 3]
    set_pdnsim_net_voltage -net VDD -voltage $voltage -corner $corner
    set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner $corner
    set limit [expr {$limit_fraction * $voltage}]
    set drops {}
    foreach net {VDD VSS} {
        utl::teeStringBegin
        set failed [catch {
            analyze_power_grid -net $net -corner $corner -source_type STRAPS \
                -voltage_file $report_dir/voltage_${corner}_$net.csv
        } message]
        set text [utl::teeStringEnd]
        if {$failed} {
            regexp {\[ERROR [^\n]*} $text message
            verdict "FAIL, the $net grid could not be solved at the $corner corner: $message" 1
        }
        if {![regexp {Worstcase IR drop\s*:\s*(\S+)\s*V} $text -> drop]} {
            verdict "FAIL, no drop reported for $net at the $corner corner" 1
        }
        if {$drop > $limit} {
            incr misses
        }
        lappend drops [format "%s %.1f mV" $net [expr {1000.0 * $drop}]]
    }
    lappend results [format "%s %.1f mW, %s of %.1f mV" $corner [expr {1000.0 * $total}] \
        [join $drops ", "] [expr {1000.0 * $limit}]]
}

set summary "[join $results {; }] ($parasitics)"
if {$misses} {
    verdict "FAIL, $misses drops over the limit: $summary" 1
}
verdict "PASS, $summary" 0
