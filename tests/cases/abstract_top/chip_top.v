// ============================================================================
// chip_top.v    Chip top of the abstract trial, one sts_top
// ============================================================================

// Unused bits of a bus go to single-pin nets, which the router leaves alone.
module chip_top (
    input  wire clk_core,
    input  wire rst_n,
    input  wire pwr_good,
    output wire pwr_off_req,
    input  wire scan_in0,
    output wire scan_out0,
    input  wire pkt_in_valid,
    input  wire pkt_in_data0,
    output wire pkt_out_valid,
    input  wire smp_valid,
    output wire tx_valid,
    output wire tx_data0
);

    wire [6:0]  scan_in_open;
    wire [6:0]  scan_out_open;
    wire [30:0] pkt_in_data_open;
    wire [14:0] tx_data_open;

    sts_top u_block (
        .clk_core      (clk_core),
        .rst_n         (rst_n),
        .pwr_good      (pwr_good),
        .pwr_off_req   (pwr_off_req),
        .scan_in       ({scan_in_open, scan_in0}),
        .scan_out      ({scan_out_open, scan_out0}),
        .pkt_in_valid  (pkt_in_valid),
        .pkt_in_data   ({pkt_in_data_open, pkt_in_data0}),
        .pkt_out_valid (pkt_out_valid),
        .smp_valid     (smp_valid),
        .tx_valid      (tx_valid),
        .tx_data       ({tx_data_open, tx_data0})
    );

endmodule
