source flow/settings.tcl

proc verdict {text code} {
    puts "endpoint_slack: $text"
    exit $code
}

# INPUTS
# One corner a session: setup at the slow corner, hold at the fast one.
foreach name {CORNER DEF SPEF NETS REGISTERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        verdict "FAIL, $name is not set" 1
    }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    verdict "FAIL, CORNER must be slow or fast" 1
}
set check [expr {$corner eq "slow" ? "max" : "min"}]
set libs [set ${corner}_libs]
foreach file [concat $lef_files $libs [list $::env(DEF) $::env(SPEF) $::env(NETS) $func_sdc]] {
    if {![file exists $file] || [file size $file] == 0} {
        verdict "FAIL, no $file" 1
    }
}

set_thread_count 4
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $::env(SPEF)

# REGISTERS
# The worst path into each register's D pin.
proc worst_slack {arguments} {
    global check
    set paths [find_timing_paths -path_delay $check {*}$arguments]
    if {[llength $paths] == 0} {
        return ""
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

set block [ord::get_db_block]
foreach name $::env(REGISTERS) {
    set found ""
    foreach inst [$block getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
            set found $inst
        }
    }
    if {$found eq ""} {
        verdict "FAIL, no register $name" 1
    }
    set slack [worst_slack [list -to [get_pins -of_objects [get_cells [$found getName]] -filter "name == D"]]]
    if {$slack eq ""} {
        verdict "FAIL, no path to $name" 1
    }
    puts "endpoint_slack: register $name $check $slack ns"
}

# NETS
# The worst path through each net that exists in this layout.
set file [open $::env(NETS)]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "endpoint_slack: net $name absent"
        continue
    }
    set slack [worst_slack [list -through [get_nets [$net getName]]]]
    puts "endpoint_slack: net $name $check [expr {$slack eq "" ? "unconstrained" : "$slack ns"}]"
}
verdict "PASS, [llength $::env(REGISTERS)] registers and [llength $names] nets at the $corner corner" 0
