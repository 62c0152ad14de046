# ============================================================================
# sts_top.toml : sign-off configuration of sts_top
# ============================================================================

include = ["signoff/sts_top.limits.toml", "signoff/sts_top.sources.toml", "signoff/sts_top.shared.toml"]
design  = "design.json"

[files]
synth = "build/synth/sts_top.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

