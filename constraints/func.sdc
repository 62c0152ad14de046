# ==============================================================================
# func.sdc  Functional mode of sts_top
# ==============================================================================

# The core period is that of the speed grade: each sign-off configuration's
# modes set CORE_PERIOD (6.25 ns at 160 MHz, 7.142 ns at 140 MHz), and the
# layout flow sets it to the grade it optimizes for. A missing value stops
# the read rather than falling back to either grade.
if {![info exists ::env(CORE_PERIOD)]} {
    error "CORE_PERIOD is not set: the speed grade's core period in ns"
}
set core_period   $::env(CORE_PERIOD)
set sample_period 8.012

# Functional operation holds scan_en and scan_mode low
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] interfaces.sdc]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Before the chains are stitched the scan inputs drive nothing and the scan
# outputs are tied low, so the bounds below apply only once the chains exist.
set scan_loads [get_fanout -from [get_ports {scan_in[*]}] -endpoints_only]

if {[llength $scan_loads]} {
    # The scan ports carry no data outside shift, so they have no budget in
    # this mode. A bound of one core period keeps their paths timed.
    set_max_delay -ignore_clock_latency $core_period -from [get_ports {scan_in[*]}]

    # The scan outputs are bounded likewise.
    set_max_delay -ignore_clock_latency $core_period -to [get_ports {scan_out[*]}]
}
