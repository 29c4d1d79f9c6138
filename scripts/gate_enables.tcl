source flow/settings.tcl

proc verdict {text code} {
    puts "gate_enables: $text"
    exit $code
}

# INPUTS
# Setup is read at the slow corner and hold at the fast one, each in a
# session of its own with that corner's libraries and sign-off's extraction.
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow fast}} {
    verdict "FAIL, CORNER must be slow or fast" 1
}
set corner $::env(CORNER)
set def_file $::env(DEF)
set spef_file $::env(SPEF)
set libs [set ${corner}_libs]
foreach file [concat $lef_files $libs [list $def_file $spef_file $func_sdc]] {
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
read_def $def_file
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $spef_file

# ENABLES
# The worst path into the enable of every clock gate, with the gate's
# registers counted through its clock tree.
proc registers_below {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
            incr count
        } elseif {[string match *buf* $master] || [string match *inv* $master]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    incr count [registers_below [$pin getNet]]
                }
            }
        }
    }
    return $count
}

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set gates 0
set worst ""
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set pin [get_pins -quiet "$name/GATE"]
    if {$pin eq ""} {
        verdict "FAIL, no enable pin on $name" 1
    }
    set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        verdict "FAIL, no $check path to $name/GATE" 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set registers [registers_below [[$inst findITerm GCLK] getNet]]
    puts [format "gate_enables: %-52s %s %+.3f ns, %4d registers, from %s" [string map {\\ ""} $name] $check \
        $slack $registers $start]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
    incr gates
}
if {$gates == 0} {
    verdict "FAIL, no clock gate in $def_file" 1
}
verdict [format "%d gates, worst %s slack %+.3f ns at the %s corner" $gates $check $worst $corner] 0
