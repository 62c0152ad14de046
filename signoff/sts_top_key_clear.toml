# ============================================================================
# sts_top_key_clear.toml : sign-off configuration of revision 0x02
# ============================================================================

include = ["signoff/sts_top.limits.toml", "signoff/sts_top.sources.toml", "signoff/sts_top.shared.toml",
           "signoff/sts_top_key_clear.frozen.toml"]
design  = "build/eco/key_clear/src/design.json"

[files]
synth = "build/eco/key_clear/synth/sts_top.v"
def   = "build/eco/key_clear/layout/final.def"
gds   = "build/eco/key_clear/layout/final.gds"

# ----------------------------------------------------------------------------
# Frozen release layout
# ----------------------------------------------------------------------------
# Revision 0x02 is a functional ECO on the routed layout of release 1.1.

[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision 0x02 copies the cones of the key registers, the configuration gate enable and the ID read into the release 1.1 layout; the dead cells of the old cones and their diodes are removed and the weak stages of the CIR read select are resized (generated list)"

# ----------------------------------------------------------------------------
# Targets of the revision
# ----------------------------------------------------------------------------
# The ECO adds at most 400 cells. No register is added or removed, so the
# scan chains and the clock tree stay as they are ([frozen] clock_tree).

[[goal]]
figure = "cells_added"
max    = 400
