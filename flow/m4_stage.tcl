# A released stage script, run with the derivative's settings read right
# after the released ones, and followed by the derivative's own addition
# to that stage where it has one. A check on a stage's database gives its
# script as STAGE_SCRIPT.
set stage $::env(STAGE)
set stage_script flow/$stage.tcl
if {[info exists ::env(STAGE_SCRIPT)]} {
    set stage_script $::env(STAGE_SCRIPT)
}
rename source source_file
proc source {args} {
    uplevel #0 [list source_file {*}$args]
    if {[lindex $args end] eq "flow/settings.tcl"} {
        uplevel #0 [list source_file flow/m4_settings.tcl]
    }
}

source $stage_script
if {[dict exists $stage_additions $stage]} {
    source [dict get $stage_additions $stage]
}
