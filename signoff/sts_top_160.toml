# ============================================================================
# sts_top_160.toml : sign-off configuration of sts_top at 160 MHz
# ============================================================================

include = ["signoff/sts_top_160.limits.toml", "signoff/sts_top.sources.toml", "signoff/sts_top.shared.toml",
           "signoff/sts_top.clamps.toml"]
design  = "build/grade_160/design.json"

[files]
synth = "build/synth/sts_top.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The same layout as sts_top, at the core period of the speed grade. The
# design description differs from the project's only in the core clock and
# in the bench's period (make design-160).

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "off"
sdc  = ["constraints/off.sdc"]
vars = { CORE_PERIOD = "6.25" }
