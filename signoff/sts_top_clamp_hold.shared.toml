# ============================================================================
# sts_top_clamp_hold.shared.toml : revision 0x04 at both speed grades
# ============================================================================

# ----------------------------------------------------------------------------
# Power-good into the clamps
# ----------------------------------------------------------------------------
# The clamp enable is pwr_good & (iso_n_q | scan_mode), so pwr_good reaches
# the always-on flops and the ports behind the clamps without a
# synchronizer. In functional operation pwr_good is high whenever iso_n_q
# is, in every power sequence that the specification allows.

[[crossing]]
scheme = "static"
from   = ["pwr_good"]
modes  = ["shift"]
reason = "in test mode pwr_good opens and closes the clamps, and the test program changes it only with scan_en high, at least two shift edges before the next capture edge (integration notes, section 5)"

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_good"]
to     = ["u_pwr_seq.u_sync_pwr_good.stage1"]
reason = "power-good from the chip's power manager is asynchronous"

[[crossing]]
scheme = "static"
from   = ["pwr_good"]
reason = "the clamp enable follows pwr_good only where the sequencer's own enable is high, and the power manager lowers pwr_good only after pwr_off_req, which follows the closing of the clamps; an unexpected loss closes them at once while the switched outputs are lost anyway"

# ----------------------------------------------------------------------------
# Frozen release layout
# ----------------------------------------------------------------------------
# Revision 0x04 is wired in metal and vias on the routed layout of release
# 1.4, from spare cells of the always-on groups. Only the nets of the fix
# are routed again, on Metal1 to Metal3. Seven of them had Via3 and Metal4
# segments in release 1.4, which go with their old routes, so those two
# masks change as well and only the layers from Via4 up are held.

[frozen]
start  = "build/layout/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision 0x04 is a metal-only change of release 1.4"

# ----------------------------------------------------------------------------
# Targets of the revision
# ----------------------------------------------------------------------------
# No cell is added, removed, moved or resized. The routed nets are those of
# the ECO plan: nine nets whose pins change, five spare outputs that carry
# the fix and seven spare tie nets that lose inputs. Every other wire is
# held, so no neighbour moves. The output net of the replaced inverter is
# removed and has no wire.

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 21
