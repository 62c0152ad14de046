# ==============================================================================
# interfaces.sdc  Budgets of the functional ports
# ==============================================================================

# ------------------------------------------------------------------------------
# Packet port
# ------------------------------------------------------------------------------

set packet_inputs  [get_ports {pkt_in_valid pkt_in_data[*] pkt_in_last pkt_out_ready}]
set packet_outputs [get_ports {pkt_in_ready pkt_out_valid pkt_out_data[*] pkt_out_last}]
set_input_delay  {*}$core_arrival -max 3.6 $packet_inputs
set_input_delay  {*}$core_arrival -min 0.0 $packet_inputs
set_output_delay {*}$core_arrival -max 3.6 $packet_outputs
set_output_delay {*}$core_arrival -min 0.0 $packet_outputs

# ------------------------------------------------------------------------------
# Sample input
# ------------------------------------------------------------------------------

set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$sample_arrival -max 3.2 $sample_inputs
set_input_delay {*}$sample_arrival -min 0.0 $sample_inputs

# ------------------------------------------------------------------------------
# Transmit port
# ------------------------------------------------------------------------------

set_input_delay  {*}$core_arrival -max 2.9 [get_ports tx_ready]
set_input_delay  {*}$core_arrival -min 0.0 [get_ports tx_ready]
set_output_delay {*}$core_arrival -max 2.9 [get_ports {tx_valid tx_data[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {tx_valid tx_data[*]}]

# ------------------------------------------------------------------------------
# Power handshake
# ------------------------------------------------------------------------------

set_output_delay {*}$core_arrival -max 3.6 [get_ports pwr_off_req]
set_output_delay {*}$core_arrival -min 0.0 [get_ports pwr_off_req]
