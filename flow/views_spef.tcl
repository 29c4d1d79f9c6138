source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)

# The extraction is spread by corner as the sign-off extraction is.
set scale [dict get $rc_spread $::env(CORNER)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $::env(VIEWS_SPEF)
