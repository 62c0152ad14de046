# ==============================================================================
# common.sdc  Clocks, ports and crossings of every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period $core_period   [get_ports clk_core]
create_clock -name clk_smp  -period $sample_period [get_ports clk_smp]

set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -setup 0.24 [get_clocks clk_smp]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_smp}]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

# Loads in pF (20 fF)
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports *]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ------------------------------------------------------------------------------
# Crossings between clk_core and clk_smp
# ------------------------------------------------------------------------------

# Sample to core carries the Gray write pointer into its synchronizer and FIFO
# words that the synchronized pointer qualifies. The clocks are asynchronous,
# so the setup check becomes a bound of one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_smp] -to [get_clocks clk_core]

# Hold between asynchronous clocks has no meaning at the synchronizers.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]

# Core to sample carries the Gray read pointer, the sample clock enable and the
# switched reset, each into a synchronizer, bounded by one core period as well.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_smp]

# Hold between asynchronous clocks has no meaning at the synchronizers.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# ------------------------------------------------------------------------------
# Reset and power-good
# ------------------------------------------------------------------------------

set async_inputs [get_ports {rst_n pwr_good}]

# rst_n asserts asynchronously and is released through the reset synchronizers,
# and pwr_good enters the sequencer's synchronizer. Neither has a clock, so
# both are bounded by one core period instead of an input delay.
set_max_delay -ignore_clock_latency $core_period -from $async_inputs

# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from $async_inputs

# ------------------------------------------------------------------------------
# Clock arrival for port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_arrival   [at_mean_arrival clk_core]
set sample_arrival [at_mean_arrival clk_smp]
