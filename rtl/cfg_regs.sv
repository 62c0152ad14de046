// ============================================================================
// cfg_regs.sv   Configuration and status registers, command decode
// ============================================================================

module cfg_regs #(
  parameter int NUM_TAPS = 48
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         secure_clear_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic         req_read,
  input  logic         req_command,
  input  logic         req_fault,
  input  logic [7:0]   req_opcode,
  input  logic [7:0]   req_addr,
  input  logic [31:0]  req_data,
  input  logic [2:0]   req_error,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic         rsp_read,
  output logic [31:0]  rsp_header,
  output logic [31:0]  rsp_data,

  input  logic         domain_on,
  input  logic         start_pending,
  input  logic         round_begin,
  input  logic         supply_lost,
  input  logic         verdict_taken,
  output logic         start_request,
  output logic         power_down_request,

  output logic [127:0] cfg_key,
  output logic [127:0] cfg_counter,
  output logic [2:0]   cfg_segments,
  output logic [19:0]  cfg_window,
  output logic [31:0]  cfg_thresholds,
  output logic [23:0]  cfg_timeout,
  output logic         cmd_abort,
  output logic         cmd_discard,

  input  logic         st_tx_pending,
  input  logic [3:0]   st_last_status,
  input  logic [7:0]   st_bank_filled,
  input  logic         st_rx_take,
  input  logic         st_rx_stall
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  localparam logic [7:0] ADDR_KEY0       = 8'h00;
  localparam logic [7:0] ADDR_KEY1       = 8'h01;
  localparam logic [7:0] ADDR_KEY2       = 8'h02;
  localparam logic [7:0] ADDR_KEY3       = 8'h03;
  localparam logic [7:0] ADDR_CTR0       = 8'h04;
  localparam logic [7:0] ADDR_CTR1       = 8'h05;
  localparam logic [7:0] ADDR_CTR2       = 8'h06;
  localparam logic [7:0] ADDR_CTR3       = 8'h07;
  localparam logic [7:0] ADDR_SEGMENTS   = 8'h08;
  localparam logic [7:0] ADDR_WINDOW     = 8'h09;
  localparam logic [7:0] ADDR_THRESHOLDS = 8'h0A;
  localparam logic [7:0] ADDR_TIMEOUT    = 8'h0B;
  localparam logic [7:0] ADDR_STATUS     = 8'h10;
  localparam logic [7:0] ADDR_ID         = 8'h11;
  localparam logic [7:0] ADDR_RX_WORDS   = 8'h12;
  localparam logic [7:0] ADDR_RX_STALLS  = 8'h13;

  localparam logic [7:0] CMD_ROUND_START = 8'h01;
  localparam logic [7:0] CMD_ABORT       = 8'h02;
  localparam logic [7:0] CMD_POWER_DOWN  = 8'h03;
  localparam logic [7:0] CMD_DISCARD     = 8'h04;

  localparam logic [7:0] OP_READ_RSP     = 8'h83;
  localparam logic [7:0] OP_ERROR        = 8'hEE;

  localparam logic [2:0] ERR_UNKNOWN     = 3'd1;
  localparam logic [2:0] ERR_REFUSED     = 3'd3;
  localparam logic [2:0] ERR_ADDRESS     = 3'd4;
  localparam logic [2:0] ERR_VALUE       = 3'd5;

  localparam logic [2:0]  RESET_SEGMENTS   = 3'd1;
  localparam logic [19:0] RESET_WINDOW     = 20'h02000;
  localparam logic [31:0] RESET_THRESHOLDS = 32'h03101840;
  localparam logic [23:0] RESET_TIMEOUT    = 24'h200000;

  localparam logic [7:0] ID_TAPS = 8'(NUM_TAPS);

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------

  // A request is taken only while the response slot of pkt_tx is free and is
  // executed in that cycle. No response ever waits inside cfg_regs. pkt_rx
  // accepts the last word of a request only once the slot is sure to be free
  // for it.
  logic execute;

  assign req_ready = rsp_ready;
  assign execute   = req_valid & rsp_ready;

  logic address_writable;
  logic address_readable;
  logic segments_legal;

  always_comb begin
    address_writable = (req_addr <= ADDR_TIMEOUT);
    address_readable = address_writable
                     || (req_addr >= ADDR_STATUS && req_addr <= ADDR_RX_STALLS);
  end

  assign segments_legal = (req_data >= 32'd1) && (req_data <= 32'd4);

  logic write_done;
  logic [2:0] write_error;

  always_comb begin
    write_done  = 1'b0;
    write_error = '0;
    if (!address_writable) begin
      write_error = ERR_ADDRESS;
    end else if (req_addr == ADDR_SEGMENTS && !segments_legal) begin
      write_error = ERR_VALUE;
    end else begin
      write_done = 1'b1;
    end
  end

  // Command acceptance
  logic start_allowed;
  logic abort_allowed;
  logic power_down_allowed;
  logic discard_allowed;
  logic command_known;
  logic command_allowed;

  logic busy_q;

  assign start_allowed      = ~busy_q & ~start_pending;
  assign abort_allowed      = busy_q;
  assign power_down_allowed = ~busy_q & ~start_pending & ~st_tx_pending;
  assign discard_allowed    = ~busy_q;

  always_comb begin
    command_known   = 1'b1;
    command_allowed = 1'b0;
    unique case (req_addr)
      CMD_ROUND_START: command_allowed = start_allowed;
      CMD_ABORT:       command_allowed = abort_allowed;
      CMD_POWER_DOWN:  command_allowed = power_down_allowed;
      CMD_DISCARD:     command_allowed = discard_allowed;
      default:         command_known   = 1'b0;
    endcase
  end

  logic do_write;
  logic do_command;

  assign do_write   = execute & req_write & write_done;
  assign do_command = execute & req_command & command_known & command_allowed;

  assign start_request      = do_command & (req_addr == CMD_ROUND_START);
  assign power_down_request = do_command & (req_addr == CMD_POWER_DOWN);

  // Every accepted POWER_DOWN clears the session key, in any domain state
  logic key_clear;

  assign key_clear = power_down_request;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic config_clk;

  cg_icg u_cg_config (
    .clk         (clk),
    .enable      (do_write | key_clear),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  // Reset gates the check, which lint counts as a synchronous use of rst_n.
  /* verilator lint_off SYNCASYNCNET */

  // Only a taken write to a configuration address or an accepted
  // POWER_DOWN opens the gate
  assert property (@(posedge clk) !rst_n || !do_write
                   || (req_valid && req_ready && req_write && req_addr <= ADDR_TIMEOUT));
  assert property (@(posedge clk) !rst_n || !key_clear
                   || (req_valid && req_ready && req_command && req_addr == CMD_POWER_DOWN));
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_counter    <= '0;
      cfg_segments   <= RESET_SEGMENTS;
      cfg_window     <= RESET_WINDOW;
      cfg_thresholds <= RESET_THRESHOLDS;
      cfg_timeout    <= RESET_TIMEOUT;
    end else begin
      unique case (req_addr)
        ADDR_CTR0:       cfg_counter[127:96] <= req_data;
        ADDR_CTR1:       cfg_counter[95:64]  <= req_data;
        ADDR_CTR2:       cfg_counter[63:32]  <= req_data;
        ADDR_CTR3:       cfg_counter[31:0]   <= req_data;
        ADDR_SEGMENTS:   cfg_segments        <= req_data[2:0];
        ADDR_WINDOW:     cfg_window          <= req_data[19:0];
        ADDR_THRESHOLDS: cfg_thresholds      <= req_data;
        ADDR_TIMEOUT:    cfg_timeout         <= req_data[23:0];
        default:         ;
      endcase
    end
  end

  // The key takes the secure clear of test mode beside its reset.
  logic key_rst_n;

  assign key_rst_n = rst_n & secure_clear_n;

  always_ff @(posedge config_clk or negedge key_rst_n) begin
    if (!key_rst_n) begin
      cfg_key <= '0;
    end else begin
      unique case (req_addr)
        ADDR_KEY0: cfg_key[127:96] <= req_data;
        ADDR_KEY1: cfg_key[95:64]  <= req_data;
        ADDR_KEY2: cfg_key[63:32]  <= req_data;
        ADDR_KEY3: cfg_key[31:0]   <= req_data;
        default:   ;
      endcase

      // POWER_DOWN's code arrives on the address as 0x03, which is KEY3, so
      // the clear must win over the KEY3 load that the open gate allows.
      if (key_clear) begin
        cfg_key <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Switched-domain commands
  // --------------------------------------------------------------------------

  // DISCARD is accepted with the domain off but reaches u_sw only while it
  // is on. ABORT needs a running round, so the domain is on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_abort   <= 1'b0;
      cmd_discard <= 1'b0;
    end else begin
      cmd_abort   <= do_command & (req_addr == CMD_ABORT);
      cmd_discard <= do_command & domain_on & (req_addr == CMD_DISCARD);
    end
  end

  // --------------------------------------------------------------------------
  // Round busy and last status
  // --------------------------------------------------------------------------

  // A round is busy from its start until the last word of its verdict is
  // taken on pkt_out, by which time round_ctrl can be idle again. The status
  // is sampled at that edge, after round_ctrl has held it for a cycle. A
  // loss of pwr_good also ends the round, since its verdict can never come.
  logic       round_end;
  logic [3:0] last_status;

  assign round_end = busy_q & verdict_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q      <= 1'b0;
      last_status <= '0;
    end else begin
      busy_q <= round_begin | (busy_q & ~verdict_taken & ~supply_lost);
      if (round_end) begin
        last_status <= st_last_status;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Receive counters
  // --------------------------------------------------------------------------

  logic [23:0] rx_words;
  logic [23:0] rx_stalls;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_words  <= '0;
      rx_stalls <= '0;
    end else if (start_request) begin
      rx_words  <= '0;
      rx_stalls <= '0;
    end else begin
      if (st_rx_take && rx_words != '1) begin
        rx_words <= rx_words + 24'd1;
      end
      if (st_rx_stall && rx_stalls != '1) begin
        rx_stalls <= rx_stalls + 24'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] status_word;
  logic [31:0] read_data;

  assign status_word = {8'h00, st_bank_filled, 4'h0, last_status,
                        4'h0, start_pending, st_tx_pending, busy_q, domain_on};

  always_comb begin
    unique case (req_addr)
      ADDR_CTR0:       read_data = cfg_counter[127:96];
      ADDR_CTR1:       read_data = cfg_counter[95:64];
      ADDR_CTR2:       read_data = cfg_counter[63:32];
      ADDR_CTR3:       read_data = cfg_counter[31:0];
      ADDR_SEGMENTS:   read_data = {29'h0, cfg_segments};
      ADDR_WINDOW:     read_data = {12'h0, cfg_window};
      ADDR_THRESHOLDS: read_data = cfg_thresholds;
      ADDR_TIMEOUT:    read_data = {8'h00, cfg_timeout};
      ADDR_STATUS:     read_data = status_word;
      ADDR_ID:         read_data = {8'h53, 8'h54, 8'h04, ID_TAPS};
      ADDR_RX_WORDS:   read_data = {8'h00, rx_words};
      ADDR_RX_STALLS:  read_data = {8'h00, rx_stalls};
      default:         read_data = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  logic       send_read;
  logic       send_error;
  logic [2:0] error_code;

  always_comb begin
    send_read  = 1'b0;
    send_error = 1'b0;
    error_code = '0;
    if (req_fault) begin
      send_error = 1'b1;
      error_code = req_error;
    end else if (req_read) begin
      if (address_readable) begin
        send_read = 1'b1;
      end else begin
        send_error = 1'b1;
        error_code = ERR_ADDRESS;
      end
    end else if (req_write) begin
      send_error = ~write_done;
      error_code = write_error;
    end else if (req_command) begin
      if (!command_known) begin
        send_error = 1'b1;
        error_code = ERR_UNKNOWN;
      end else if (!command_allowed) begin
        send_error = 1'b1;
        error_code = ERR_REFUSED;
      end
    end
  end

  assign rsp_valid  = execute & (send_read | send_error);
  assign rsp_read   = send_read;
  assign rsp_header = send_read ? {OP_READ_RSP, 16'h0000, req_addr}
                                : {OP_ERROR, 8'h00, req_opcode, 5'h00, error_code};
  assign rsp_data   = read_data;

endmodule
