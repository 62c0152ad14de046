# ==============================================================================
# scan.sdc  Budgets of the scan ports in shift
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chain 1 runs on clk_smp, the others on clk_core
set scan_core_inputs    [get_ports {scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs   [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_sample_inputs  [get_ports {scan_in[1]}]
set scan_sample_outputs [get_ports {scan_out[1]}]

set_input_delay  {*}$core_arrival   -max 16.0 $scan_core_inputs
set_input_delay  {*}$core_arrival   -min  0.0 $scan_core_inputs
set_output_delay {*}$core_arrival   -max 16.0 $scan_core_outputs
set_output_delay {*}$core_arrival   -min  0.0 $scan_core_outputs
set_input_delay  {*}$sample_arrival -max 16.0 $scan_sample_inputs
set_input_delay  {*}$sample_arrival -min  0.0 $scan_sample_inputs
set_output_delay {*}$sample_arrival -max 16.0 $scan_sample_outputs
set_output_delay {*}$sample_arrival -min  0.0 $scan_sample_outputs

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# scan_en reaches the flops of both clocks and the test enables of both clock
# gates, so it is budgeted against each clock's arrival.
set_input_delay {*}$core_arrival   -max 16.0 [get_ports scan_en]
set_input_delay {*}$core_arrival   -min  0.0 [get_ports scan_en]
set_input_delay {*}$sample_arrival -max 16.0 [get_ports scan_en] -add_delay
set_input_delay {*}$sample_arrival -min  0.0 [get_ports scan_en] -add_delay
