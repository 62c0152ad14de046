# ============================================================================
# eco_hold.tcl    Hold repair options of the ECO
# ============================================================================

# The router's own option keeps hold repair to the ends under the margin.
# Without it the repair pads every end that meets hold narrowly as well.
lappend ::eco_hold_options -hold_missed_only
