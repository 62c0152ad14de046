# ============================================================================
# sts_top.toml : sign-off configuration of sts_top at 140 MHz
# ============================================================================

include = ["signoff/sts_top.limits.toml", "signoff/sts_top.sources.toml", "signoff/sts_top.shared.toml",
           "signoff/sts_top.clamps.toml"]
design  = "design.json"

[files]
synth = "build/synth/sts_top.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The constraints take the core period from CORE_PERIOD. The layout is
# optimized for the 160 MHz grade and judged here at 140 MHz as well.

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.142" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "off"
sdc  = ["constraints/off.sdc"]
vars = { CORE_PERIOD = "7.142" }
