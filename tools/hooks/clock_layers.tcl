# ============================================================================
# clock_layers.tcl    Upper layers for the clock trunk
# ============================================================================

# The router's own net layer rule keeps the trunk and the SRAM branch root
# on the upper layers, in estimates as in routing.
set_net_routing -layers $::clock_trunk_layers [get_nets [upper_clock_nets]]
