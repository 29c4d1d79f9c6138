# CLOCK TREE
# The tree builder bounds the skew of its own estimate, and warns that
# routing may add some 0.04 to 0.05 ns to it (CTS-0912), so the
# derivative's tree is bounded that much below the limit.
set clock_tree_options [list -max_skew [expr {$clock_skew_limit - $clock_route_skew}]]
