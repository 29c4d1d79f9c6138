# CLOCK TREE
# The router spends skew on timing unless the tree has a bound.
set clock_tree_options [list -max_skew $clock_skew_limit]
