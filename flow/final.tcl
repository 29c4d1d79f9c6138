source flow/settings.tcl
set ::clock_tree_built 1
load_stage detail_route $flow_sdc {slow fast}

# FILL
# Plain fill cells only, since the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DATABASE
# Written ahead of the extraction, which drops the router's patches.
check_names
save_stage final
write_verilog -remove_cells [get_lib_cells $fill_cells] $flow_dir/final.v

# TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/final.spef
}
report_stage final
