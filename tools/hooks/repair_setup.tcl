# ============================================================================
# repair_setup.tcl    Repair options of the router's own
# ============================================================================

# Repairs would also buffer nets against crosstalk, which no limit asks for.
set_signoff_parts -noise_cures 0

# Port buffers stay through the repairs, which would otherwise take out
# those that do not pay for themselves.
set_opt_config -keep_port_buffers 1

# Repairs keep the netlist's logic and only size and buffer it. Rebuilt
# cones get no module name, so the clamp check can't place them in their
# domain, and one rebuild merged six isolation clamps into the logic
# behind them.
set_opt_config -keep_logic 1
