// ============================================================================
// pkt_rx.sv   Packet input skid buffer and parser
// ============================================================================

module pkt_rx (
  input  logic        clk,
  input  logic        rst_n,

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
  // Skid buffer
  // --------------------------------------------------------------------------

  // pkt_in_ready comes straight from a flop that resets low. No word is taken
  // while the AON reset is asserted.
  logic        ready_q;
  logic        main_valid;
  logic [32:0] main_word;
  logic        skid_valid;
  logic [32:0] skid_word;
  logic        accept;
  logic        word_ready;
  logic        pop;
  logic        main_free;

  assign pkt_in_ready = ready_q;
  assign accept       = pkt_in_valid & ready_q;
  assign pop          = main_valid & word_ready;
  assign main_free    = pop | ~main_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      main_valid <= 1'b0;
      main_word  <= '0;
      skid_valid <= 1'b0;
      skid_word  <= '0;
    end else begin
      ready_q <= ~(~main_free & (skid_valid | accept));

      if (main_free) begin
        if (skid_valid) begin
          main_valid <= 1'b1;
          main_word  <= skid_word;
          skid_valid <= 1'b0;
        end else begin
          main_valid <= accept;
          if (accept) begin
            main_word <= {pkt_in_last, pkt_in_data};
          end
        end
      end else if (accept) begin
        skid_valid <= 1'b1;
        skid_word  <= {pkt_in_last, pkt_in_data};
      end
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

  assign word_opcode = main_word[31:24];
  assign word_addr   = main_word[7:0];
  assign word_last   = main_word[32];

  // Stall while a request waits
  assign word_ready = ~req_valid | req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= HEADER;
      hold_opcode <= '0;
      hold_addr   <= '0;
      hold_error  <= '0;
      req_valid   <= 1'b0;
      req_write   <= 1'b0;
      req_read    <= 1'b0;
      req_command <= 1'b0;
      req_fault   <= 1'b0;
      req_opcode  <= '0;
      req_addr    <= '0;
      req_data    <= '0;
      req_error   <= '0;
    end else begin
      if (req_valid && req_ready) begin
        req_valid <= 1'b0;
      end

      if (pop) begin
        unique case (state)
          // First word
          HEADER: begin
            hold_opcode <= word_opcode;
            hold_addr   <= word_addr;

            if (word_opcode == OP_WRITE) begin
              if (word_last) begin
                req_valid   <= 1'b1;
                req_write   <= 1'b0;
                req_read    <= 1'b0;
                req_command <= 1'b0;
                req_fault   <= 1'b1;
                req_opcode  <= word_opcode;
                req_error   <= ERR_LENGTH;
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
                req_opcode  <= word_opcode;
                req_addr    <= word_addr;
              end else begin
                hold_error <= ERR_LENGTH;
                state      <= DROP;
              end
            end else begin
              if (word_last) begin
                req_valid   <= 1'b1;
                req_write   <= 1'b0;
                req_read    <= 1'b0;
                req_command <= 1'b0;
                req_fault   <= 1'b1;
                req_opcode  <= word_opcode;
                req_error   <= ERR_OPCODE;
              end else begin
                hold_error <= ERR_OPCODE;
                state      <= DROP;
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
              req_opcode  <= hold_opcode;
              req_addr    <= hold_addr;
              req_data    <= main_word[31:0];
              state       <= HEADER;
            end else begin
              hold_error <= ERR_LENGTH;
              state      <= DROP;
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
              req_opcode  <= hold_opcode;
              req_error   <= hold_error;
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

endmodule
