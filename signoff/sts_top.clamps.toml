# ============================================================================
# sts_top.clamps.toml : power-good crossing of revision 0x03
# ============================================================================

# Revision 0x04 opens the clamps from pwr_good in test mode and gives this
# crossing a configuration of its own.

[[crossing]]
scheme = "static"
from   = ["pwr_good"]
modes  = ["shift"]
reason = "scan_mode bypasses the power-good synchronizer, and the tester holds pwr_good through a scan test"
