# CLOCK TREE
# The tree builder copies clock gates and buffers where that evens the
# loads, which would share a bank buffer's registers out among copies
# outside its bank's tree, so a level with bank buffers builds its tree
# without copies.
lappend clock_tree_options -no_gate_clones
