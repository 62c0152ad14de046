// ============================================================================
// gate_watch.sv   Clock gate activity check
// ============================================================================
//
// Bound into the design beside the locked testbench. Each clock gate of the
// block specification, section 10.1, and the two domain gates get a watch
// that fails when the gated clock rises in a cycle whose enable, as the
// gate's own unit computes it, was low and test mode was off. A gate whose
// enable is widened at the gate, so that the group is clocked in cycles it
// does not load, then fails the run even where the group's registers still
// hold their value and the locked testbench sees no change.
//
// Every clock gate wrapper also reports itself, so that the run can count
// that each gate has exactly one watch. Both switched clocks have a second
// watch against the sequencer state, which still holds when the enable
// itself is wrong.

`timescale 1ns/1ps

module cg_watch (
  input logic gclk,
  input logic enable,
  input logic test_enable
);

  initial $display("GATE WATCH %m");

  // The gate latches its enable while the clock is low, so the enable sampled
  // at the rising edge of the gated clock is the one that let it pass. An
  // unknown enable after power-up is left to the testbench's own checks.
  always @(posedge gclk) begin
    if (enable === 1'b0 && test_enable === 1'b0)
      $error("gate watch: %m: gated clock rose with its enable low");
  end

endmodule

// The sequencer stops the sample clock at the start of CLOCK_STOP and starts
// it again in CLOCK_START. Its enable crosses two clk_smp flops and the gate
// latch on the way, so the watch allows three clk_smp edges after the stop
// before it fails a rise. The stop is taken from the sequencer state alone,
// because a fault in the enable path would also blind a watch on the enable.
module smp_stop_watch (
  input logic clk_smp,
  input logic gclk,
  input logic stopped,
  input logic scan_mode
);

  logic       quiet;
  logic [2:0] history  = '0;
  logic       reported = 1'b0;

  initial $display("STOP WATCH %m");

  assign quiet = (stopped === 1'b1) && (scan_mode === 1'b0);

  // A short scan_mode pulse can open the gate latch between two clk_smp
  // edges, so the history is cleared at once when the stop ends.
  always @(posedge clk_smp or negedge quiet) begin
    if (!quiet) begin
      history  <= '0;
      reported <= 1'b0;
    end else begin
      history <= {history[1:0], 1'b1};
    end
  end

  // One report for each stretch with the clock stopped
  always @(posedge gclk) begin
    if (quiet && (&history) && !reported) begin
      $error("gate watch: %m: switched sample clock rose with the sequencer stopped");
      reported <= 1'b1;
    end
  end

endmodule

// The core clock enable is a sequencer flop on clk_core, loaded with the
// state, so the gate needs no allowance. The state is taken at the falling
// edge, while the gate latch is open, because a sample at the rising edge
// would race the state change that the same edge makes.
module core_stop_watch (
  input logic clk_core,
  input logic gclk,
  input logic stopped,
  input logic scan_mode
);

  logic quiet    = 1'b0;
  logic reported = 1'b0;

  initial $display("STOP WATCH %m");

  always @(negedge clk_core) begin
    quiet <= (stopped === 1'b1) && (scan_mode === 1'b0);
    if (stopped !== 1'b1) reported <= 1'b0;
  end

  // scan_mode opens the gate at once, so a rise of it between the falling
  // edge and the gated edge ends the stretch.
  always @(posedge scan_mode) quiet <= 1'b0;

  // One report for each stretch with the clock stopped
  always @(posedge gclk) begin
    if (quiet && scan_mode === 1'b0 && !reported) begin
      $error("gate watch: %m: switched core clock rose with the sequencer stopped");
      reported <= 1'b1;
    end
  end

endmodule

// A bind that names a signal its unit doesn't have must not compile into a
// floating net, which would blind the watch.
`default_nettype none

module cg_census;
  initial $display("GATE CELL %m");
endmodule

bind cg_icg cg_census u_census ();

// Domain gates
bind sts_top cg_watch u_watch_core_sw (.gclk(clk_core_sw), .enable(clk_core_en), .test_enable(scan_shift));
bind sts_top cg_watch u_watch_smp_sw  (.gclk(clk_smp_sw),  .enable(clk_smp_en),  .test_enable(scan_shift));

// Sample clock against the sequencer state
bind pwr_seq smp_stop_watch u_watch_smp_stop (
  .clk_smp   (clk_smp),
  .gclk      (sts_top.clk_smp_sw),
  .stopped   (state inside {CLOCK_STOP, RESET_ASSERT, OFF_WAIT, OFF, POWER_WAIT}),
  .scan_mode (sts_top.scan_mode)
);

// Core clock against the sequencer state
bind pwr_seq core_stop_watch u_watch_core_stop (
  .clk_core  (clk),
  .gclk      (sts_top.clk_core_sw),
  .stopped   (state inside {CLOCK_STOP, RESET_ASSERT, OFF_WAIT, OFF, POWER_WAIT}),
  .scan_mode (sts_top.scan_mode)
);

// Always-on units
bind cfg_regs cg_watch u_watch_config   (.gclk(config_clk),   .enable(do_write | key_clear), .test_enable(scan_en));
bind pkt_rx   cg_watch u_watch_word     (.gclk(word_clk),     .enable(accept),        .test_enable(scan_en));
bind pkt_rx   cg_watch u_watch_request  (.gclk(request_clk),  .enable(request_load),  .test_enable(scan_en));
bind pkt_tx   cg_watch u_watch_read     (.gclk(read_clk),     .enable(read_load),     .test_enable(scan_en));
bind pkt_tx   cg_watch u_watch_response (.gclk(response_clk), .enable(response_load), .test_enable(scan_en));
bind pkt_tx   cg_watch u_watch_output   (.gclk(output_clk),   .enable(output_load),   .test_enable(scan_en));

// Switched units
bind cir_readout cg_watch u_watch_queue      (.gclk(queue_clk),      .enable(push),            .test_enable(scan_en));
bind tx_stream   cg_watch u_watch_queue      (.gclk(queue_clk),      .enable(push),            .test_enable(scan_en));
bind corr_window cg_watch u_watch_pol        (.gclk(pol_clk),        .enable(pol_enable),      .test_enable(scan_en));
bind drbg_aes    cg_watch u_watch_tx_copy    (.gclk(tx_copy_clk),    .enable(tx_copy_load),    .test_enable(scan_en));
bind drbg_aes    cg_watch u_watch_cipher     (.gclk(cipher_clk),     .enable(cipher_load),     .test_enable(scan_en));
bind drbg_aes    cg_watch u_watch_round_key  (.gclk(round_key_clk),  .enable(round_key_load),  .test_enable(scan_en));
bind drbg_aes    cg_watch u_watch_out_blocks (.gclk(out_blocks_clk), .enable(out_blocks_load), .test_enable(scan_en));
bind fp_check    cg_watch u_watch_datapath   (.gclk(datapath_clk),   .enable(check_active),    .test_enable(scan_en));
bind fp_check    cg_watch u_watch_results    (.gclk(result_clk),     .enable(result_store),    .test_enable(scan_en));
bind round_ctrl  cg_watch u_watch_config     (.gclk(config_clk),     .enable(round_start),     .test_enable(scan_en));

// SRAM wrappers, one watch in each of the 12 instances
bind sram_256x32 cg_watch u_watch_capture (.gclk(capture_clk), .enable(read_issued), .test_enable(scan_en));
bind sram_64x64  cg_watch u_watch_capture (.gclk(capture_clk), .enable(read_issued), .test_enable(scan_en));

// Tap accumulators, one gate a group of eight taps (48 taps, six groups)
bind corr_taps cg_watch u_watch_acc0 (.gclk(g_group[0].acc_clk), .enable(g_group[0].acc_enable), .test_enable(scan_en));
bind corr_taps cg_watch u_watch_acc1 (.gclk(g_group[1].acc_clk), .enable(g_group[1].acc_enable), .test_enable(scan_en));
bind corr_taps cg_watch u_watch_acc2 (.gclk(g_group[2].acc_clk), .enable(g_group[2].acc_enable), .test_enable(scan_en));
bind corr_taps cg_watch u_watch_acc3 (.gclk(g_group[3].acc_clk), .enable(g_group[3].acc_enable), .test_enable(scan_en));
bind corr_taps cg_watch u_watch_acc4 (.gclk(g_group[4].acc_clk), .enable(g_group[4].acc_enable), .test_enable(scan_en));
bind corr_taps cg_watch u_watch_acc5 (.gclk(g_group[5].acc_clk), .enable(g_group[5].acc_enable), .test_enable(scan_en));

// Sample FIFO, one gate an entry
bind smp_fifo cg_watch u_watch_entry0 (.gclk(g_entry[0].entry_clk), .enable(entry_enable[0]), .test_enable(scan_en));
bind smp_fifo cg_watch u_watch_entry1 (.gclk(g_entry[1].entry_clk), .enable(entry_enable[1]), .test_enable(scan_en));
bind smp_fifo cg_watch u_watch_entry2 (.gclk(g_entry[2].entry_clk), .enable(entry_enable[2]), .test_enable(scan_en));
bind smp_fifo cg_watch u_watch_entry3 (.gclk(g_entry[3].entry_clk), .enable(entry_enable[3]), .test_enable(scan_en));
bind smp_fifo cg_watch u_watch_entry4 (.gclk(g_entry[4].entry_clk), .enable(entry_enable[4]), .test_enable(scan_en));
bind smp_fifo cg_watch u_watch_entry5 (.gclk(g_entry[5].entry_clk), .enable(entry_enable[5]), .test_enable(scan_en));
bind smp_fifo cg_watch u_watch_entry6 (.gclk(g_entry[6].entry_clk), .enable(entry_enable[6]), .test_enable(scan_en));
bind smp_fifo cg_watch u_watch_entry7 (.gclk(g_entry[7].entry_clk), .enable(entry_enable[7]), .test_enable(scan_en));

`default_nettype wire
