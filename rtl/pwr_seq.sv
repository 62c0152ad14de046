// ============================================================================
// pwr_seq.sv   Switched-domain power sequencer
// ============================================================================

module pwr_seq (
  input  logic clk,
  input  logic rst_n,
  input  logic clk_smp,
  input  logic smp_rst_n,
  input  logic scan_mode,

  input  logic pwr_good,
  output logic pwr_off_req,

  input  logic start_request,
  input  logic power_down_request,
  output logic start_pending,
  output logic round_begin,
  output logic supply_lost,
  output logic domain_on,
  output logic cmd_round_start,

  output logic iso_n,
  output logic clk_core_en,
  output logic clk_smp_en,
  output logic sw_rst_n
);

  // --------------------------------------------------------------------------
  // Wait lengths in clk_core cycles
  // --------------------------------------------------------------------------

  // Eight clk_core cycles (57 ns) cover the two clk_smp synchronizer stages
  // and the gate latch (three clk_smp cycles, 24 ns) when the clk_smp gate
  // opens or closes, and the reset synchronizers in u_sw after release.
  localparam logic [4:0] CLOCK_STOP_CYCLES    = 5'd8;
  localparam logic [4:0] CLOCK_START_CYCLES   = 5'd8;
  localparam logic [4:0] RESET_HOLD_CYCLES    = 5'd16;
  localparam logic [4:0] RESET_RELEASE_CYCLES = 5'd8;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  // The pwr_good synchronizer resets to 1. After a reset the sequencer must
  // see pwr_good low before it may power the domain up again.
  logic pwr_good_sync;
  logic power_good;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_pwr_good (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pwr_good),
    .q     (pwr_good_sync)
  );

  assign power_good = scan_mode ? pwr_good : pwr_good_sync;

  // The clk_smp enable synchronizer takes the port reset, which the test flag
  // also holds, without a synchronizer. Its input is low throughout reset,
  // so the unsynchronized release is safe.
  logic smp_en_q;
  logic smp_en_sync;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_smp_en (
    .clk   (clk_smp),
    .rst_n (smp_rst_n),
    .d     (smp_en_q),
    .q     (smp_en_sync)
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    OFF_WAIT,
    OFF,
    POWER_WAIT,
    CLOCK_START,
    RESET_HOLD,
    RESET_RELEASE,
    ON,
    ISO_CLOSE,
    CLOCK_STOP,
    RESET_ASSERT
  } power_state_t;

  power_state_t state;
  power_state_t state_next;
  logic [4:0]   count;
  logic [4:0]   count_next;
  logic         count_done;

  assign count_done = (count == 5'd0);

  always_comb begin
    state_next = state;
    count_next = count_done ? count : count - 5'd1;

    unique case (state)
      ON: begin
        if (power_down_request) begin
          state_next = ISO_CLOSE;
        end
      end

      ISO_CLOSE: begin
        state_next = CLOCK_STOP;
        count_next = CLOCK_STOP_CYCLES - 5'd1;
      end

      CLOCK_STOP: begin
        if (count_done) begin
          state_next = RESET_ASSERT;
        end
      end

      RESET_ASSERT: begin
        state_next = OFF_WAIT;
      end

      OFF_WAIT: begin
        if (!power_good) begin
          state_next = OFF;
        end
      end

      OFF: begin
        if (start_pending) begin
          state_next = POWER_WAIT;
        end
      end

      POWER_WAIT: begin
        if (power_good) begin
          state_next = CLOCK_START;
          count_next = CLOCK_START_CYCLES - 5'd1;
        end
      end

      CLOCK_START: begin
        if (count_done) begin
          state_next = RESET_HOLD;
          count_next = RESET_HOLD_CYCLES - 5'd1;
        end
      end

      RESET_HOLD: begin
        if (count_done) begin
          state_next = RESET_RELEASE;
          count_next = RESET_RELEASE_CYCLES - 5'd1;
        end
      end

      RESET_RELEASE: begin
        if (count_done) begin
          state_next = ON;
        end
      end

      default: begin
        state_next = OFF_WAIT;
      end
    endcase
  end

  // The reset state is OFF_WAIT: clamps closed, clocks stopped, switched reset
  // asserted and pwr_off_req high. A reset in the middle of an off sequence
  // therefore never opens the clamps on a domain that is losing power.
  logic iso_n_q;
  logic core_en_q;
  logic sw_rst_n_q;
  logic off_req_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= OFF_WAIT;
      count      <= '0;
      iso_n_q    <= 1'b0;
      core_en_q  <= 1'b0;
      smp_en_q   <= 1'b0;
      sw_rst_n_q <= 1'b0;
      off_req_q  <= 1'b1;
    end else begin
      state      <= state_next;
      count      <= count_next;
      iso_n_q    <= (state_next == ON);
      core_en_q  <= (state_next inside {CLOCK_START, RESET_HOLD, RESET_RELEASE, ON, ISO_CLOSE});
      smp_en_q   <= (state_next inside {CLOCK_START, RESET_HOLD, RESET_RELEASE, ON, ISO_CLOSE});
      sw_rst_n_q <= (state_next inside {RESET_RELEASE, ON, ISO_CLOSE, CLOCK_STOP});
      off_req_q  <= (state_next inside {OFF_WAIT, OFF});
    end
  end

  assign domain_on = (state == ON);

  // --------------------------------------------------------------------------
  // Round start
  // --------------------------------------------------------------------------

  // A round begins when its ROUND_START executes with the domain on, or at
  // the edge that ends the on sequence, where a held start and one executed
  // in that last cycle both take effect. Only a start that waits for
  // power-up is pending. cmd_round_start follows a cycle later, so an ABORT
  // executed in the next cycle already finds round_ctrl out of IDLE.
  logic pending_q;
  logic on_entry;
  logic round_start_q;

  assign on_entry    = (state == RESET_RELEASE) && count_done;
  assign round_begin = (start_request | pending_q) & (domain_on | on_entry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q     <= 1'b0;
      round_start_q <= 1'b0;
    end else begin
      pending_q     <= (start_request | pending_q) & ~round_begin;
      round_start_q <= round_begin;
    end
  end

  assign start_pending   = pending_q;
  assign cmd_round_start = round_start_q;

  assign supply_lost = domain_on & ~power_good;

  // --------------------------------------------------------------------------
  // Scan mode overrides
  // --------------------------------------------------------------------------

  // The sequencer flops shift pattern bits on chain 0, which must never
  // request power-off or reset the switched chains. The switched reset is an
  // AND-OR rather than a multiplexer, so that a change of scan_mode cannot
  // glitch it.
  //
  // The clamps open in test mode only while pwr_good is high, and close at
  // once on a loss of pwr_good in either mode, so that they never pass the
  // floating outputs of an unpowered domain. In functional operation
  // pwr_good is high whenever iso_n_q is, so the enable follows iso_n_q.
  // The form keeps pwr_good & iso_n_q, the consensus term of the
  // multiplexer form, so that a change of scan_mode with both high cannot
  // glitch the enable.
  assign pwr_off_req = off_req_q & ~scan_mode;
  assign iso_n       = pwr_good & (iso_n_q | scan_mode);
  assign clk_core_en = core_en_q | scan_mode;
  assign clk_smp_en  = smp_en_sync | scan_mode;
  assign sw_rst_n    = rst_n & (sw_rst_n_q | scan_mode);

endmodule
