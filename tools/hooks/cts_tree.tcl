# ============================================================================
# cts_tree.tcl    Tree builder options of the router's own
# ============================================================================

# Without a skew bound the builder spends skew on data paths.
lappend ::tree_options -max_skew $::tree_skew_limit
