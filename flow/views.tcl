source flow/settings.tcl
set corner $::env(CORNER)

# Each corner's view is written in a session with only that corner loaded.
# With both loaded, the fast view takes the slow clock-to-output.
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $flow_dir/$::env(VIEWS_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name ${design}_$corner $::env(VIEWS_LIB)
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
