// ============================================================================
// sts_top.sv   Crabapple-STS block top, always-on domain
// ============================================================================

module sts_top #(
  parameter int NUM_TAPS = 48
) (
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        rst_n,

  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  input  logic [31:0] pkt_in_data,
  input  logic        pkt_in_last,

  output logic        pkt_out_valid,
  input  logic        pkt_out_ready,
  output logic [31:0] pkt_out_data,
  output logic        pkt_out_last,

  input  logic        smp_valid,
  input  logic [95:0] smp_data,

  output logic        tx_valid,
  output logic [15:0] tx_data,
  input  logic        tx_ready,

  output logic        pwr_off_req,
  input  logic        pwr_good,

  input  logic        scan_en,
  input  logic        scan_mode,
  // scan_in[0] feeds chain 0, which is stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Test control
  // --------------------------------------------------------------------------

  logic scan_shift;
  logic test_flag;
  logic secure_clear_n;
  logic macro_hold;

  test_ctrl u_test (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_shift     (scan_shift),
    .test_flag      (test_flag),
    .secure_clear_n (secure_clear_n),
    .macro_hold     (macro_hold)
  );

  // --------------------------------------------------------------------------
  // Always-on reset
  // --------------------------------------------------------------------------

  logic aon_rst_n;

  rst_sync u_rst_sync (
    .clk        (clk_core),
    .rst_n_in   (rst_n),
    .scan_mode  (scan_mode),
    .hold       (test_flag),
    .rst_n_out  (aon_rst_n),
    .sync_rst_n ()
  );

  // --------------------------------------------------------------------------
  // Packet input
  // --------------------------------------------------------------------------

  logic        req_valid;
  logic        req_ready;
  logic        req_write;
  logic        req_read;
  logic        req_command;
  logic        req_fault;
  logic [7:0]  req_opcode;
  logic [7:0]  req_addr;
  logic [31:0] req_data;
  logic [2:0]  req_error;

  pkt_rx u_pkt_rx (
    .clk            (clk_core),
    .scan_en        (scan_shift),
    .rst_n          (aon_rst_n),
    .secure_clear_n (secure_clear_n),
    .pkt_in_valid (pkt_in_valid),
    .pkt_in_ready (pkt_in_ready),
    .pkt_in_data  (pkt_in_data),
    .pkt_in_last  (pkt_in_last),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_write    (req_write),
    .req_read     (req_read),
    .req_command  (req_command),
    .req_fault    (req_fault),
    .req_opcode   (req_opcode),
    .req_addr     (req_addr),
    .req_data     (req_data),
    .req_error    (req_error)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic         rsp_valid;
  logic         rsp_ready;
  logic         rsp_read;
  logic [31:0]  rsp_header;
  logic [31:0]  rsp_data;

  logic         domain_on;
  logic         start_pending;
  logic         round_begin;
  logic         supply_lost;
  logic         verdict_taken;
  logic         start_request;
  logic         power_down_request;

  logic [127:0] cfg_key;
  logic [127:0] cfg_counter;
  logic [2:0]   cfg_segments;
  logic [19:0]  cfg_window;
  logic [31:0]  cfg_thresholds;
  logic [23:0]  cfg_timeout;
  logic         cmd_round_start;
  logic         cmd_abort;
  logic         cmd_discard;

  logic         iso_st_tx_pending;
  logic [3:0]   iso_st_last_status;
  logic [7:0]   iso_st_bank_filled;
  logic         iso_st_rx_take;
  logic         iso_st_rx_stall;

  cfg_regs #(
    .NUM_TAPS (NUM_TAPS)
  ) u_cfg_regs (
    .clk                (clk_core),
    .scan_en            (scan_shift),
    .rst_n              (aon_rst_n),
    .secure_clear_n     (secure_clear_n),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_write          (req_write),
    .req_read           (req_read),
    .req_command        (req_command),
    .req_fault          (req_fault),
    .req_opcode         (req_opcode),
    .req_addr           (req_addr),
    .req_data           (req_data),
    .req_error          (req_error),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_read           (rsp_read),
    .rsp_header         (rsp_header),
    .rsp_data           (rsp_data),
    .domain_on          (domain_on),
    .start_pending      (start_pending),
    .round_begin        (round_begin),
    .supply_lost        (supply_lost),
    .verdict_taken      (verdict_taken),
    .start_request      (start_request),
    .power_down_request (power_down_request),
    .cfg_key            (cfg_key),
    .cfg_counter        (cfg_counter),
    .cfg_segments       (cfg_segments),
    .cfg_window         (cfg_window),
    .cfg_thresholds     (cfg_thresholds),
    .cfg_timeout        (cfg_timeout),
    .cmd_abort          (cmd_abort),
    .cmd_discard        (cmd_discard),
    .st_tx_pending      (iso_st_tx_pending),
    .st_last_status     (iso_st_last_status),
    .st_bank_filled     (iso_st_bank_filled),
    .st_rx_take         (iso_st_rx_take),
    .st_rx_stall        (iso_st_rx_stall)
  );

  // --------------------------------------------------------------------------
  // Packet output
  // --------------------------------------------------------------------------

  logic        rd_ready;
  logic        iso_rd_valid;
  logic [31:0] iso_rd_data;
  logic        iso_rd_last;

  pkt_tx u_pkt_tx (
    .clk           (clk_core),
    .scan_en       (scan_shift),
    .rst_n         (aon_rst_n),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_read      (rsp_read),
    .rsp_header    (rsp_header),
    .rsp_data      (rsp_data),
    .rd_valid      (iso_rd_valid),
    .rd_ready      (rd_ready),
    .rd_data       (iso_rd_data),
    .rd_last       (iso_rd_last),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_last  (pkt_out_last),
    .verdict_taken (verdict_taken)
  );

  // --------------------------------------------------------------------------
  // Power sequencer
  // --------------------------------------------------------------------------

  // The sample enable synchronizer is outside the chains, and the test
  // flag holds it in reset like the reset synchronizers.
  logic smp_en_rst_n;

  assign smp_en_rst_n = rst_n & ~test_flag;

  logic iso_n;
  logic clk_core_en;
  logic clk_smp_en;
  logic sw_rst_n;

  pwr_seq u_pwr_seq (
    .clk                (clk_core),
    .rst_n              (aon_rst_n),
    .clk_smp            (clk_smp),
    .smp_rst_n          (smp_en_rst_n),
    .scan_mode          (scan_mode),
    .pwr_good           (pwr_good),
    .pwr_off_req        (pwr_off_req),
    .start_request      (start_request),
    .power_down_request (power_down_request),
    .start_pending      (start_pending),
    .round_begin        (round_begin),
    .supply_lost        (supply_lost),
    .domain_on          (domain_on),
    .cmd_round_start    (cmd_round_start),
    .iso_n              (iso_n),
    .clk_core_en        (clk_core_en),
    .clk_smp_en         (clk_smp_en),
    .sw_rst_n           (sw_rst_n)
  );

  // --------------------------------------------------------------------------
  // Switched clocks
  // --------------------------------------------------------------------------

  logic clk_core_sw;
  logic clk_smp_sw;

  cg_icg u_cg_core_sw (
    .clk         (clk_core),
    .enable      (clk_core_en),
    .test_enable (scan_shift),
    .gclk        (clk_core_sw)
  );

  cg_icg u_cg_smp_sw (
    .clk         (clk_smp),
    .enable      (clk_smp_en),
    .test_enable (scan_shift),
    .gclk        (clk_smp_sw)
  );

  // --------------------------------------------------------------------------
  // Switched domain
  // --------------------------------------------------------------------------

  logic        sw_tx_valid;
  logic [15:0] sw_tx_data;
  logic        sw_rd_valid;
  logic [31:0] sw_rd_data;
  logic        sw_rd_last;
  logic        sw_st_tx_pending;
  logic [3:0]  sw_st_last_status;
  logic [7:0]  sw_st_bank_filled;
  logic        sw_st_rx_take;
  logic        sw_st_rx_stall;
  logic [7:1]  sw_scan_out;

  sts_sw #(
    .NUM_TAPS (NUM_TAPS)
  ) u_sw (
    .clk_core_sw     (clk_core_sw),
    .clk_smp_sw      (clk_smp_sw),
    .sw_rst_n        (sw_rst_n),
    .scan_en         (scan_shift),
    .scan_mode       (scan_mode),
    .test_flag       (test_flag),
    .secure_clear_n  (secure_clear_n),
    .macro_hold      (macro_hold),
    .scan_in         (scan_in[7:1]),
    .scan_out        (sw_scan_out),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .tx_valid        (sw_tx_valid),
    .tx_data         (sw_tx_data),
    .tx_ready        (tx_ready),
    .cfg_key         (cfg_key),
    .cfg_counter     (cfg_counter),
    .cfg_segments    (cfg_segments),
    .cfg_window      (cfg_window),
    .cfg_thresholds  (cfg_thresholds),
    .cfg_timeout     (cfg_timeout),
    .cmd_round_start (cmd_round_start),
    .cmd_abort       (cmd_abort),
    .cmd_discard     (cmd_discard),
    .rd_valid        (sw_rd_valid),
    .rd_data         (sw_rd_data),
    .rd_last         (sw_rd_last),
    .rd_ready        (rd_ready),
    .st_tx_pending   (sw_st_tx_pending),
    .st_last_status  (sw_st_last_status),
    .st_bank_filled  (sw_st_bank_filled),
    .st_rx_take      (sw_st_rx_take),
    .st_rx_stall     (sw_st_rx_stall)
  );

  // --------------------------------------------------------------------------
  // Isolation clamps
  // --------------------------------------------------------------------------

  // No register follows the transmit clamp. tx_valid and tx_data are timed
  // from their launch flops in u_sw to the pins.
  iso_clamp #(
    .WIDTH (17)
  ) u_iso_tx (
    .iso_n (iso_n),
    .d     ({sw_tx_valid, sw_tx_data}),
    .q     ({tx_valid, tx_data})
  );

  iso_clamp #(
    .WIDTH (34)
  ) u_iso_rd (
    .iso_n (iso_n),
    .d     ({sw_rd_valid, sw_rd_last, sw_rd_data}),
    .q     ({iso_rd_valid, iso_rd_last, iso_rd_data})
  );

  iso_clamp #(
    .WIDTH (15)
  ) u_iso_status (
    .iso_n (iso_n),
    .d     ({sw_st_tx_pending, sw_st_last_status,
             sw_st_bank_filled, sw_st_rx_take, sw_st_rx_stall}),
    .q     ({iso_st_tx_pending, iso_st_last_status,
             iso_st_bank_filled, iso_st_rx_take, iso_st_rx_stall})
  );

  logic [7:1] iso_scan_out;

  iso_clamp #(
    .WIDTH (7)
  ) u_iso_scan (
    .iso_n (iso_n),
    .d     (sw_scan_out),
    .q     (iso_scan_out)
  );

  // --------------------------------------------------------------------------
  // Scan outputs
  // --------------------------------------------------------------------------

  // Until test entry every scan output reads 0, so no chain end shows a
  // register of a running round. Chain 0 ends at the tie on bit 0, the
  // others at the ties in u_sw.
  iso_clamp #(
    .WIDTH (8)
  ) u_scan_gate (
    .iso_n (test_flag),
    .d     ({iso_scan_out, 1'b0}),
    .q     (scan_out)
  );

endmodule
