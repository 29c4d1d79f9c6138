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
# Each bank's read-data registers hang below their own clock gate and its
# tree, while the macro stays a sink of the free clock, so the macro leads
# them by about the gate's delay. The lead gains the read path and the hold
# at the macro's inputs, whose registers are gated too.
set bank_read_gated 1
