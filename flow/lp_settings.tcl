# RELEASE 4.0: POWER RECOVERY AT 144 MHZ
# Release 1.3's function at five modes with the level's clock gates, timed
# at 6.944 ns, laid out by the released stage scripts on an outline of its
# own with these settings read after the released ones.
set netlist build/lp/synth/ibfb.v
set flow_dir build/lp/flow
set report_dir build/lp/flow/reports

# FLOORPLAN
# The outline is frozen with the level's RTL, at 54% with the spare
# clusters of the grid below counted (105 of 190.5 um2). Its width is four
# heights rounded down to whole tracks, raised by a part in 10^12 so that
# the floorplan's product of aspect and height keeps that track.
set frozen_die_height 616.14       ;# 2464.32 x 616.14 um
set spare_area 20004.0
set die_aspect [expr {floor(4.0 * $frozen_die_height / $track_pitch_x) * $track_pitch_x / $frozen_die_height \
    * (1.0 + 1e-12)}]

# POWER GRID
# The global route of the full released rail via stacks ended with two
# gcell edges one track over the adjusted capacity, beside the TopMetal1
# straps at x 1,720.16 and 1,820.16 um: each stack is as wide as its strap
# (4 um) on Metal2 to Metal5, a wall to upright routes and a narrows to
# level ones at every rail. As in release 3.0, one column of cuts a via
# keeps the stacks under 1 um wide, at the cost of the block's static drop
# (about 0.5% of the supply there, against 3%).
set rail_via_options {-max_columns 1}

# PLACEMENT
# With the narrow stacks the route's last overflow moved into the forward
# transform's band under bank 3 (five edges at x 1,764 um, y 374 to 468
# um, on Metal3 and Metal5), where its tightest area was 98% of what
# detailed routing can fill while the east end under bank 4 stood almost
# empty. A placement density of 0.60 in place of the released 0.65 spreads
# that band and leaves the route clean after repair.
set place_density 0.60
set bank_register_rows 4

# SPARE CELLS
# Release 3.0's grid of seventeen columns and six rows in the field and
# three columns in the bank gap.
set spare_field_columns 17
set spare_field_rows 6
set spare_gap_columns 3
set stage_additions {place_sites flow/m4_spares.tcl}
# The inverse transform's register columns fill the rows under the grid
# point of cluster 10_0 (x 1,517 um) up to y 121 um, so its flop stood at
# y 124.74 um, and the kick port buffers on the bottom row at x 1,412 to
# 1,489 um lay up to 155.9 um from the nearest spare flop at detailed
# placement, over the 150 um that the spares must keep. That flop takes the
# free stretch nearest to a point above the middle of those buffers.
set spare_flop_points {10 0 1450.0 40.0}

# CLOCK TREE
# Release 1.0's tree spent its skew bound on timing. On this level it gave
# 0.183 ns of skew after the builder, every bank's macro 0.07 to 0.17 ns
# ahead of its gated read-data registers, and 3.50 mW of clock power in the
# estimate at global route. Bounded as release 2.0's, 0.07 ns below the
# limit, it gave 0.081 ns, the macros within 0.034 ns of those registers,
# 3.21 mW, fewer hold buffers at the banks and the reads still 0.90 ns
# inside the period.
set clock_route_skew 0.07
if {[info exists ::env(LAYOUT_M4_OPTIONS)]} {
    source $::env(LAYOUT_M4_OPTIONS)
}
