# ==============================================================================
# shift.sdc  Scan shift mode of sts_top at 25 MHz
# ==============================================================================

set core_period   40.0
set sample_period 40.0

# scan_mode stays high through a whole test, bypasses the reset
# synchronizers and opens isolation. scan_en is left free, because it falls
# and rises around every capture edge, so its own paths and the capture paths
# are timed in this mode as well.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] scan.sdc]

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------

set functional_inputs  [get_ports {pkt_in_valid pkt_in_data[*] pkt_in_last pkt_out_ready smp_valid smp_data[*] tx_ready}]
set functional_outputs [get_ports {pkt_in_ready pkt_out_valid pkt_out_data[*] pkt_out_last tx_valid tx_data[*] pwr_off_req}]

# The logic around the block shifts as well, so the functional ports carry no
# data and have no budget in this mode. A bound of one shift period keeps
# their paths timed.
set_max_delay -ignore_clock_latency $core_period -from $functional_inputs

# The functional outputs are bounded likewise.
set_max_delay -ignore_clock_latency $core_period -to $functional_outputs
