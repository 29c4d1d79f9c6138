# ARGUMENTS
lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist

set_thread_count 8

# LIBRARIES
# The first Liberty file sets the units, so the macro's view comes last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# Scan flops come in by swap after the floorplan, and the clock gates only
# as the RTL instantiates them.
set_dont_use {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# DESIGN RULES
# Registers keep their names and polarity, so that the equivalence and
# sign-off checks pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep

# Equal registers stay apart: each bank's address and write registers sit at
# its own pins.
set_keep_registers

read_rtl -top ibfb $sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_delay max -group_path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/ibfb.v
