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

# With scan_mode constant, the test flag, the secure clear and the macro
# hold of u_test are timed here from scan_en and from the flag, with the
# recovery and removal checks of every reset pin that they reach. Their
# assertion and the fall of scan_mode are safe without timing (block
# specification, section 8.4).

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] scan.sdc]

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------

# Capture cycles take the functional inputs, which the tester drives on the
# shift clock, so the ports keep their functional budgets at the shift period.
source [file join [file dirname [info script]] interfaces.sdc]
