# ============================================================================
# cts_tree.tcl    Tree builder options of the router's own
# ============================================================================

# The leaves' slew aim replaces the libraries' pace, which sized the trees
# up for no timing gain.
lappend ::tree_options -max_slew $::tree_slew_aim

# Without a skew bound the builder spends skew on data paths.
lappend ::tree_options -max_skew $::tree_skew_limit
