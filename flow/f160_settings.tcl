# RELEASE 3.0: THE 160 MHZ SPEED GRADE
# Release 1.3's function at five modes, timed at 6.25 ns, laid out by the
# released stage scripts on an outline of its own with these settings read
# after the released ones.
set netlist build/f160/synth/ibfb.v
set func_sdc constraints/ibfb_f160_func.sdc
set flow_sdc constraints/ibfb_f160_flow.sdc
set flow_dir build/f160/flow
set report_dir build/f160/flow/reports

# FLOORPLAN
# The outline was frozen with the grade's RTL, at 54% with the spare
# clusters of the grid below counted (105 of 190.5 um2). Its width is four
# heights rounded down to whole tracks, as in release 2.0. The floorplan
# takes the width as aspect times height, which falls a hair short of that
# track in floating point and would lose a core track, so the aspect is
# raised by a part in 10^12.
set frozen_die_height 616.14       ;# 2464.32 x 616.14 um
set spare_area 20004.0
set die_aspect [expr {floor(4.0 * $frozen_die_height / $track_pitch_x) * $track_pitch_x / $frozen_die_height \
    * (1.0 + 1e-12)}]

# POWER GRID
# The stacks from the rails up to the TopMetal1 straps take the straps'
# full 4 um on Metal2 to Metal5 at every rail, so each strap column is a
# wall to upright routes and a narrows to level ones. Global routing left
# its last overflow in such columns (x 1,908 to 1,922 um and others, under
# the banks). One column of cuts a via keeps the stacks under 1 um wide.
set rail_via_options {-max_columns 1}

# PLACEMENT
set bank_register_rows 4

# SPARE CELLS
# Seventeen columns and six rows put every point of the field under the
# banks within 71.3 + 36.5 um of a grid point, close to release 2.0's
# 106.0 um. Three columns in the bank gap keep its corners within about
# 110 um of a point, where two would leave them 131 um away.
set spare_field_columns 17
set spare_field_rows 6
set spare_gap_columns 3
set stage_additions {place_sites flow/m4_spares.tcl}

# CLOCK TREE
# As in release 2.0, the tree is built from strong buffers and bounded
# 0.07 ns below the skew limit.
set clock_route_skew 0.07
if {[info exists ::env(LAYOUT_M4_OPTIONS)]} {
    source $::env(LAYOUT_M4_OPTIONS)
}
lappend clock_tree_options -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Each bank's macro and pin registers share one clock buffer, and the
# macro hangs on the bank's own tree one buffer above the leaves, so that
# it leads its read-data registers by about 0.16 ns, which the read path
# gains (flow/bank_clock.tcl). The lead costs only the SRAM input paths,
# which keep over 4.5 ns.
set bank_clock_buffer sg13g2_buf_8
set bank_clock_level 1

# TIMING ECO
# With its banks on leaf nets, sign-off read the routed grade's forward
# products at +0.011 ns, at the end of long buffer strings that repair had
# left on the input slice. The ECO sizes such paths up to 0.1 ns on
# sign-off's own parasitics.
set eco_setup_margin 0.1
