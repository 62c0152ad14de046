// ============================================================================
// pkt_rx.sv   Packet input register and parser
// ============================================================================

module pkt_rx (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        secure_clear_n,

  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  input  logic [31:0] pkt_in_data,
  input  logic        pkt_in_last,

  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic        req_read,
  output logic        req_command,
  output logic        req_fault,
  output logic [7:0]  req_opcode,
  output logic [7:0]  req_addr,
  output logic [31:0] req_data,
  output logic [2:0]  req_error
);

  localparam logic [7:0] OP_WRITE   = 8'h01;
  localparam logic [7:0] OP_COMMAND = 8'h02;
  localparam logic [7:0] OP_READ    = 8'h03;

  localparam logic [2:0] ERR_OPCODE = 3'd1;
  localparam logic [2:0] ERR_LENGTH = 3'd2;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // pkt_in_ready comes straight from a flop that resets low. No word is taken
  // while the AON reset is asserted.
  //
  // The last word of a packet forms a request, which executes two cycles
  // after its acceptance and may then need the response slot. pkt_in_ready
  // therefore rises only when no request waits, the slot is free and no last
  // word is in the register or being taken. A word taken is then always
  // passed on to the parser in the next cycle, so one register holds it.
  logic        ready_q;
  logic        main_valid;
  logic [32:0] main_word;
  logic        accept;
  logic        request_clear;

  assign pkt_in_ready = ready_q;
  assign accept       = pkt_in_valid & ready_q;

  assign request_clear = req_ready & ~req_valid
                       & ~(main_valid & main_word[32]) & ~(accept & pkt_in_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      main_valid <= 1'b0;
    end else begin
      ready_q    <= request_clear;
      main_valid <= accept;
    end
  end

  // Word register
  logic word_clk;

  cg_icg u_cg_word (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  // Reset gates the checks, which lint counts as a synchronous use of rst_n.
  /* verilator lint_off SYNCASYNCNET */

  // The parser takes the word in every cycle in which the register holds
  // one: no request waits then, since pkt_in_ready rose only with none
  // waiting and the word taken before it was not a last one.
  assert property (@(posedge clk) !rst_n || !main_valid || !req_valid);
  /* verilator lint_on SYNCASYNCNET */

  // The word can carry a KEY write, so it takes the secure clear.
  logic data_rst_n;

  assign data_rst_n = rst_n & secure_clear_n;

  always_ff @(posedge word_clk or negedge data_rst_n) begin
    if (!data_rst_n) begin
      main_word <= '0;
    end else begin
      main_word <= {pkt_in_last, pkt_in_data};
    end
  end

  // --------------------------------------------------------------------------
  // Parser
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    HEADER,
    PAYLOAD,
    DROP
  } parse_state_t;

  parse_state_t state;
  logic [7:0]   hold_opcode;
  logic [7:0]   hold_addr;
  logic [2:0]   hold_error;

  logic [7:0]   word_opcode;
  logic [7:0]   word_addr;
  logic         word_last;
  logic         pop;
  logic         request_load;

  assign word_opcode = main_word[31:24];
  assign word_addr   = main_word[7:0];
  assign word_last   = main_word[32];

  // The register holds a word only when the parser can take it
  assign pop = main_valid;

  // A header or write data word loads the held fields or a request, and a
  // dropped packet loads only on its last word.
  assign request_load = pop && (state == HEADER || state == PAYLOAD || (state == DROP && word_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= HEADER;
      req_valid   <= 1'b0;
      req_write   <= 1'b0;
      req_read    <= 1'b0;
      req_command <= 1'b0;
      req_fault   <= 1'b0;
    end else begin
      if (req_valid && req_ready) begin
        req_valid <= 1'b0;
      end

      if (pop) begin
        unique case (state)
          // First word
          HEADER: begin
            if (word_opcode == OP_WRITE) begin
              if (word_last) begin
                req_valid   <= 1'b1;
                req_write   <= 1'b0;
                req_read    <= 1'b0;
                req_command <= 1'b0;
                req_fault   <= 1'b1;
              end else begin
                state <= PAYLOAD;
              end
            end else if (word_opcode == OP_COMMAND || word_opcode == OP_READ) begin
              if (word_last) begin
                req_valid   <= 1'b1;
                req_write   <= 1'b0;
                req_read    <= (word_opcode == OP_READ);
                req_command <= (word_opcode == OP_COMMAND);
                req_fault   <= 1'b0;
              end else begin
                state <= DROP;
              end
            end else begin
              if (word_last) begin
                req_valid   <= 1'b1;
                req_write   <= 1'b0;
                req_read    <= 1'b0;
                req_command <= 1'b0;
                req_fault   <= 1'b1;
              end else begin
                state <= DROP;
              end
            end
          end

          // WRITE data word
          PAYLOAD: begin
            if (word_last) begin
              req_valid   <= 1'b1;
              req_write   <= 1'b1;
              req_read    <= 1'b0;
              req_command <= 1'b0;
              req_fault   <= 1'b0;
              state       <= HEADER;
            end else begin
              state <= DROP;
            end
          end

          // Discard to the last word
          DROP: begin
            if (word_last) begin
              req_valid   <= 1'b1;
              req_write   <= 1'b0;
              req_read    <= 1'b0;
              req_command <= 1'b0;
              req_fault   <= 1'b1;
              state       <= HEADER;
            end
          end

          default: begin
            state <= HEADER;
          end
        endcase
      end
    end
  end

  // Request fields
  logic request_clk;

  cg_icg u_cg_request (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  /* verilator lint_off SYNCASYNCNET */

  // Only a word taken by the parser opens the gate, and in DROP only the last
  assert property (@(posedge clk) !rst_n || !request_load
                   || (main_valid && (state != DROP || word_last)));
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_opcode <= '0;
      hold_addr   <= '0;
      hold_error  <= '0;
      req_opcode  <= '0;
      req_addr    <= '0;
      req_error   <= '0;
    end else begin
      unique case (state)
        HEADER: begin
          hold_opcode <= word_opcode;
          hold_addr   <= word_addr;

          if (word_opcode == OP_WRITE) begin
            if (word_last) begin
              req_opcode <= word_opcode;
              req_error  <= ERR_LENGTH;
            end
          end else if (word_opcode == OP_COMMAND || word_opcode == OP_READ) begin
            if (word_last) begin
              req_opcode <= word_opcode;
              req_addr   <= word_addr;
            end else begin
              hold_error <= ERR_LENGTH;
            end
          end else begin
            if (word_last) begin
              req_opcode <= word_opcode;
              req_error  <= ERR_OPCODE;
            end else begin
              hold_error <= ERR_OPCODE;
            end
          end
        end

        PAYLOAD: begin
          if (word_last) begin
            req_opcode <= hold_opcode;
            req_addr   <= hold_addr;
          end else begin
            hold_error <= ERR_LENGTH;
          end
        end

        DROP: begin
          req_opcode <= hold_opcode;
          req_error  <= hold_error;
        end
      endcase
    end
  end

  always_ff @(posedge request_clk or negedge data_rst_n) begin
    if (!data_rst_n) begin
      req_data <= '0;
    end else if (state == PAYLOAD && word_last) begin
      req_data <= main_word[31:0];
    end
  end

endmodule
