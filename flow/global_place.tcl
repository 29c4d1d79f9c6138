source flow/settings.tcl
load_stage place_sites

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# RESET TREES
# Placement buffers the reset nets as long chains, so each net that resets
# flops is rebuilt from its root as a tree by place. Resets tied off by a
# constant cell are left to the tie repair below.
set block [ord::get_db_block]
set roots {}
foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
        continue
    }
    set net [tree_root [$reset getNet]]
    set constant 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inputs [lmap mterm [[[$iterm getInst] getMaster] getMTerms] {
                expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" ? 1 : [continue]}
            }]
            set constant [expr {[llength $inputs] == 0}]
        }
    }
    if {!$constant} {
        dict set roots [$net getName] $net
    }
}
set index 0
dict for {name net} $roots {
    buffer_tree $net reset_tree_$index
    puts "global_place: reset tree $index from $name"
    incr index
}
global_connect

# PORT BUFFERS
# Ports under case analysis get no buffer from buffer_ports. scan_en gets
# its own tree when the chains are stitched, so only scan_mode is done here.
estimate_parasitics -placement
buffer_ports
insert_buffer -buffer_cell $scan_buffer -net scan_mode -buffer_name scan_mode_port -net_name scan_mode_port_net
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

save_stage global_place
