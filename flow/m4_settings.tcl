# RELEASE 2.0
# The four-mode derivative runs the released stage scripts with these
# settings read after the released ones, so that release 1.0's own stage
# inputs stay as they are.
set netlist build/m4/synth/ibfb.v
set flow_dir build/m4/flow
set report_dir build/m4/flow/reports

# FLOORPLAN
# The outline was frozen with the derivative's RTL. Its width is four
# heights rounded down to whole tracks, since 135 rows put four heights on
# half a track, and the floorplan takes the width as the height times the
# aspect.
set frozen_die_height 555.66       ;# 2222.40 x 555.66 um
set die_aspect [expr {floor(4.0 * $frozen_die_height / $track_pitch_x) * $track_pitch_x / $frozen_die_height}]

# SPARE CELLS
# Release 1.2's cluster on a grid of this outline, placed after the site
# step and fixed before global placement.
set spare_field_columns 16
set spare_field_rows 5
set spare_gap_columns 3
set stage_additions {place_sites flow/m4_spares.tcl}

# CLOCK TREE
# On this outline the tree builder chose sg13g2_buf_2 for most leaves, and
# such a leaf took 0.215 ns at the slow corner to drive six flops of a
# bank's register row, so the tree is built from the stronger buffers.
# Routing then still took the clk flops to 0.170 ns of skew, so the tree is
# bounded below the limit. The builder expects routing to add about
# 0.04 ns, but with 0.05 ns of room the routed skew was 0.146 ns, so the
# room is 0.07 ns. The bound is an option of the layout tool in use.
set clock_route_skew 0.07
if {[info exists ::env(LAYOUT_M4_OPTIONS)]} {
    source $::env(LAYOUT_M4_OPTIONS)
}
lappend clock_tree_options -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
