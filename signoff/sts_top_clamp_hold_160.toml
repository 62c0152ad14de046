# ============================================================================
# sts_top_clamp_hold_160.toml : revision 0x04 at 160 MHz
# ============================================================================

include = ["signoff/sts_top_160.limits.toml", "signoff/sts_top.sources.toml", "signoff/sts_top.shared.toml",
           "signoff/sts_top_clamp_hold.shared.toml"]
design  = "build/eco/clamp_hold/grade_160/design.json"

[files]
synth = "build/eco/clamp_hold/synth/sts_top.v"
def   = "build/eco/clamp_hold/layout/final.def"
gds   = "build/eco/clamp_hold/layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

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
