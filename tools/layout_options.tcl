# CLOCK TREE
# The router spends skew on timing unless the tree has a bound.
# The tree aims below the clock-path slew limit, since its aim holds at the
# register pins and the nets above them come out up to 15% slower.
set clock_tree_options [list -max_skew $clock_skew_limit -max_slew $clock_slew_aim]
