# RELEASE 4.0 TREE WITHOUT THE LARGEST BUFFERS
# The level as laid out, with a clock tree built of buffers no larger than
# sg13g2_buf_8. Each size takes twice the energy of the one below it, and
# the free tree of the level drives its 87 gates across the whole strip
# with fifteen sg13g2_buf_16 in its trunk, which switch at every edge.
source flow/lp_settings.tcl
set flow_dir build/lp/tree
set report_dir build/lp/tree/reports

# CLOCK TREE
lappend clock_tree_options -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
