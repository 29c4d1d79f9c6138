source flow/settings.tcl
load_stage floorplan

# SCAN FLOPS
# Each flop is rebuilt as its scan twin on the same nets, with the test
# enable on scan_en. The scan inputs stay open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} {
        continue
    }
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] "[$inst getName]\$scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    $twin rename $inst_name
    incr swapped
}
puts "scan_swap: $swapped flops replaced by scan flops"

save_stage scan_swap
