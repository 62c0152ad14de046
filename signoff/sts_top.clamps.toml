# ============================================================================
# sts_top.clamps.toml : power-good into the clamp enable
# ============================================================================

# The clamp enable is pwr_good & (iso_n_q | scan_mode), so pwr_good reaches
# the always-on flops and the ports behind the clamps without a
# synchronizer. In functional operation pwr_good is high whenever iso_n_q
# is, in every power sequence that the specification allows. Its
# synchronizer into the sequencer is listed with the other crossings.

[[crossing]]
scheme = "static"
from   = ["pwr_good"]
modes  = ["shift"]
reason = "in test mode pwr_good opens and closes the clamps, and the test program changes it only with scan_en high, at least two shift edges before the next capture edge (integration notes, section 5)"

[[crossing]]
scheme = "static"
from   = ["pwr_good"]
reason = "the clamp enable follows pwr_good only where the sequencer's own enable is high, and the power manager lowers pwr_good only after pwr_off_req, which follows the closing of the clamps; an unexpected loss closes them at once while the switched outputs are lost anyway"
