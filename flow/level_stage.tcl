# A released stage script, run with a level's own settings (LEVEL_SETTINGS)
# and followed by that level's addition to the stage where it has one. A
# check on a stage's database gives its script as STAGE_SCRIPT.
set stage $::env(STAGE)
set stage_script flow/$stage.tcl
if {[info exists ::env(STAGE_SCRIPT)]} {
    set stage_script $::env(STAGE_SCRIPT)
}

source $stage_script
if {[dict exists $stage_additions $stage]} {
    source [dict get $stage_additions $stage]
}
