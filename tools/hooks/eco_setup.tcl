# ============================================================================
# eco_setup.tcl    Setup repair options of the functional ECO
# ============================================================================

# The router's own options keep every cell where it stands and limit the
# repair to steps that change a few cells at a time, so that a functional
# ECO adds few cells beside its cones.
lappend ::eco_setup_options -skip_cell_moves -few_cells
