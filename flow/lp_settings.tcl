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
# The rail via stacks stay the released full ones. The global route ends
# with two gcell edges one track over the adjusted capacity beside the
# straps at x 1,720 and 1,820 um, both with free tracks, which does not pay
# for the higher drop of the narrow stacks of release 3.0.

# PLACEMENT
set bank_register_rows 4

# SPARE CELLS
# Release 3.0's grid of seventeen columns and six rows in the field and
# three columns in the bank gap.
set spare_field_columns 17
set spare_field_rows 6
set spare_gap_columns 3
set stage_additions {place_sites flow/m4_spares.tcl}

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
