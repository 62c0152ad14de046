# ============================================================================
# sts_top_key_clear.toml : sign-off configuration of revision 0x02
# ============================================================================

include = ["signoff/sts_top.limits.toml", "signoff/sts_top.sources.toml", "signoff/sts_top.shared.toml"]
design  = "build/eco/key_clear/src/design.json"

[files]
synth = "build/eco/key_clear/synth/sts_top.v"
def   = "build/eco/key_clear/layout/final.def"
gds   = "build/eco/key_clear/layout/final.gds"
