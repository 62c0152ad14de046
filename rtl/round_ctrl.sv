// ============================================================================
// round_ctrl.sv   Round sequencing, timeout and status
// ============================================================================

module round_ctrl (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         secure_clear_n,

  input  logic         cmd_round_start,
  input  logic         cmd_abort,
  input  logic [127:0] cfg_key,
  input  logic [127:0] cfg_counter,
  input  logic [2:0]   cfg_segments,
  input  logic [19:0]  cfg_window,
  input  logic [31:0]  cfg_thresholds,
  input  logic [23:0]  cfg_timeout,

  // configuration of the running round
  output logic [127:0] key,
  output logic [127:0] counter,
  output logic [2:0]   segments,
  output logic [31:0]  thresholds,
  output logic         round_start,

  // receive path
  output logic         rx_arm,
  output logic [2:0]   rx_segments,
  output logic [19:0]  rx_window,
  input  logic         rx_burst_seen,
  input  logic         rx_done,
  input  logic         rx_error,
  input  logic [3:0]   rx_error_code,

  // checker and readout
  output logic         check_start,
  output logic         check_stop,
  input  logic         check_done,
  output logic         readout_start,
  output logic [3:0]   readout_status,
  input  logic         readout_done,

  output logic [3:0]   st_last_status
);

  localparam logic [3:0] STATUS_OK       = 4'd0;
  localparam logic [3:0] STATUS_NO_BURST = 4'd1;
  localparam logic [3:0] STATUS_ABORT    = 4'd5;
  localparam logic [3:0] STATUS_TIMEOUT  = 4'd6;

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    CHECK,
    READOUT
  } state_t;

  state_t      state;
  logic [19:0] window;
  logic        armed;
  logic [23:0] timeout;
  logic [23:0] elapsed;
  logic        burst_seen;

  // ==========================================================================
  // Configuration latch
  // ==========================================================================

  // The round starts in the cycle of the command, and the receive path is
  // armed in that same cycle with the configuration taken straight from the
  // inputs. A burst may begin as soon as the AON side accepts the command,
  // and its first word must not reach the correlator before the arming.
  assign round_start = (state == IDLE) && cmd_round_start;
  assign rx_arm      = armed || round_start;
  assign rx_segments = cmd_round_start ? cfg_segments : segments;
  assign rx_window   = cmd_round_start ? cfg_window : window;

  logic config_clk;

  cg_icg u_cg_config (
    .clk         (clk),
    .enable      (round_start),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  // Reset gates the check, which lint counts as a synchronous use of rst_n.
  /* verilator lint_off SYNCASYNCNET */

  // The configuration is taken only by a command that finds no round running
  assert property (@(posedge clk) !rst_n || !round_start || (cmd_round_start && !armed));
  /* verilator lint_on SYNCASYNCNET */

  // Key and counter are datapath only and go without reset. The key copy
  // belongs to the secure set.
  always_ff @(posedge config_clk or negedge secure_clear_n) begin
    if (!secure_clear_n) begin
      key <= '0;
    end else begin
      key <= cfg_key;
    end
  end

  always_ff @(posedge config_clk) begin
    counter <= cfg_counter;
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      segments   <= 3'd1;
      window     <= '0;
      thresholds <= '0;
      timeout    <= '0;
    end else begin
      segments   <= cfg_segments;
      window     <= cfg_window;
      thresholds <= cfg_thresholds;
      timeout    <= cfg_timeout;
    end
  end

  // ==========================================================================
  // Round sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      armed          <= 1'b0;
      check_start    <= 1'b0;
      check_stop     <= 1'b0;
      readout_start  <= 1'b0;
      readout_status <= STATUS_OK;
      st_last_status <= STATUS_OK;
      elapsed        <= '0;
      burst_seen     <= 1'b0;
    end else begin
      check_start   <= 1'b0;
      check_stop    <= 1'b0;
      readout_start <= 1'b0;

      case (state)
        IDLE: begin
          if (cmd_round_start) begin
            state      <= RECEIVE;
            armed      <= 1'b1;
            elapsed    <= '0;
            burst_seen <= 1'b0;
          end
        end

        RECEIVE: begin
          elapsed <= elapsed + 24'd1;
          if (rx_burst_seen) begin
            burst_seen <= 1'b1;
          end
          if (rx_error) begin
            state          <= READOUT;
            armed          <= 1'b0;
            readout_start  <= 1'b1;
            readout_status <= rx_error_code;
          end else if (rx_done) begin
            state       <= CHECK;
            armed       <= 1'b0;
            check_start <= 1'b1;
          end else if (cmd_abort) begin
            state          <= READOUT;
            armed          <= 1'b0;
            readout_start  <= 1'b1;
            readout_status <= STATUS_ABORT;
          end else if (elapsed == timeout) begin
            state          <= READOUT;
            armed          <= 1'b0;
            readout_start  <= 1'b1;
            readout_status <= (burst_seen || rx_burst_seen) ? STATUS_TIMEOUT : STATUS_NO_BURST;
          end
        end

        CHECK: begin
          if (check_done) begin
            state          <= READOUT;
            readout_start  <= 1'b1;
            readout_status <= STATUS_OK;
          end else if (cmd_abort) begin
            state          <= READOUT;
            check_stop     <= 1'b1;
            readout_start  <= 1'b1;
            readout_status <= STATUS_ABORT;
          end
        end

        // Once CIR packets are on the way the status is OK, so an abort in
        // this state has no effect.
        READOUT: begin
          if (readout_done) begin
            state          <= IDLE;
            st_last_status <= readout_status;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
