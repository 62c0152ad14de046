# ============================================================================
# repair_setup.tcl    Repair options of the router's own
# ============================================================================

# Repairs would also buffer nets against crosstalk, which no limit asks for.
set_signoff_parts -noise_cures 0
