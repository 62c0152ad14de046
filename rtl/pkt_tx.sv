// ============================================================================
// pkt_tx.sv   Packet output arbiter and register
// ============================================================================

module pkt_tx (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic        rsp_read,
  input  logic [31:0] rsp_header,
  input  logic [31:0] rsp_data,

  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [31:0] rd_data,
  input  logic        rd_last,

  output logic        pkt_out_valid,
  input  logic        pkt_out_ready,
  output logic [31:0] pkt_out_data,
  output logic        pkt_out_last,

  output logic        verdict_taken
);

  localparam logic [7:0] OP_VERDICT = 8'h82;

  // --------------------------------------------------------------------------
  // Readout skid buffer
  // --------------------------------------------------------------------------

  // rd_ready is registered to keep pkt_out_ready out of the switched domain's
  // timing paths.
  logic        rd_ready_q;
  logic        rd_main_valid;
  logic [32:0] rd_main_word;
  logic        rd_skid_valid;
  logic [32:0] rd_skid_word;
  logic        rd_accept;
  logic        rd_pop;
  logic        rd_main_free;
  logic        read_load;

  assign rd_ready     = rd_ready_q;
  assign rd_accept    = rd_valid & rd_ready_q;
  assign rd_main_free = rd_pop | ~rd_main_valid;
  assign read_load    = (rd_main_free & rd_skid_valid) | rd_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ready_q    <= 1'b0;
      rd_main_valid <= 1'b0;
      rd_skid_valid <= 1'b0;
    end else begin
      rd_ready_q <= ~(~rd_main_free & (rd_skid_valid | rd_accept));

      if (rd_main_free) begin
        if (rd_skid_valid) begin
          rd_main_valid <= 1'b1;
          rd_skid_valid <= 1'b0;
        end else begin
          rd_main_valid <= rd_accept;
        end
      end else if (rd_accept) begin
        rd_skid_valid <= 1'b1;
      end
    end
  end

  // Read words
  logic read_clk;

  cg_icg u_cg_read (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  // Reset gates the checks, which lint counts as a synchronous use of rst_n.
  /* verilator lint_off SYNCASYNCNET */

  // Only an accepted word or a skid word moving up opens the gate
  assert property (@(posedge clk) !rst_n || !read_load || rd_accept || rd_skid_valid);
  /* verilator lint_on SYNCASYNCNET */

  // The skid word loads only when main is full, which leaves an accepted
  // word as the only cause of an open gate.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_main_word <= '0;
      rd_skid_word <= '0;
    end else if (rd_main_free) begin
      if (rd_skid_valid) begin
        rd_main_word <= rd_skid_word;
      end else begin
        rd_main_word <= {rd_last, rd_data};
      end
    end else begin
      rd_skid_word <= {rd_last, rd_data};
    end
  end

  // --------------------------------------------------------------------------
  // Response slot
  // --------------------------------------------------------------------------

  logic        rsp_held;
  logic        rsp_two_words;
  logic [31:0] rsp_word0;
  logic [31:0] rsp_word1;
  logic        rsp_pop_first;
  logic        rsp_pop_second;
  logic        response_load;

  assign rsp_ready     = ~rsp_held;
  assign response_load = rsp_valid & ~rsp_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_held      <= 1'b0;
      rsp_two_words <= 1'b0;
    end else begin
      if (response_load) begin
        rsp_held      <= 1'b1;
        rsp_two_words <= rsp_read;
      end else if (rsp_pop_second || (rsp_pop_first && !rsp_two_words)) begin
        rsp_held <= 1'b0;
      end
    end
  end

  // Response words
  logic response_clk;

  cg_icg u_cg_response (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  /* verilator lint_off SYNCASYNCNET */

  // Only a response offered to a free slot opens the gate
  assert property (@(posedge clk) !rst_n || !response_load || (rsp_valid && rsp_ready));
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_word0 <= '0;
      rsp_word1 <= '0;
    end else begin
      rsp_word0 <= rsp_header;
      rsp_word1 <= rsp_data;
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration at packet boundaries
  // --------------------------------------------------------------------------

  // A source keeps the output from its first word to its last. When both wait
  // at a boundary, the one that did not send the previous packet goes first.
  logic advance;
  logic in_rd_packet;
  logic in_rsp_packet;
  logic last_was_rsp;
  logic rd_verdict;
  logic pick_rsp;
  logic pick_rd;
  logic output_load;

  assign advance  = ~pkt_out_valid | pkt_out_ready;
  assign pick_rsp = ~in_rd_packet & ~in_rsp_packet & rsp_held
                  & (~rd_main_valid | ~last_was_rsp);
  assign pick_rd  = ~in_rsp_packet & rd_main_valid & ~pick_rsp;

  assign rd_pop         = advance & pick_rd;
  assign rsp_pop_first  = advance & pick_rsp;
  assign rsp_pop_second = advance & in_rsp_packet;

  assign output_load = advance & (in_rsp_packet | pick_rsp | pick_rd);

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_rd_packet  <= 1'b0;
      in_rsp_packet <= 1'b0;
      last_was_rsp  <= 1'b0;
      rd_verdict    <= 1'b0;
      pkt_out_valid <= 1'b0;
      pkt_out_last  <= 1'b0;
    end else if (advance) begin
      if (in_rsp_packet) begin
        pkt_out_valid <= 1'b1;
        pkt_out_last  <= 1'b1;
        in_rsp_packet <= 1'b0;
      end else if (pick_rsp) begin
        pkt_out_valid <= 1'b1;
        pkt_out_last  <= ~rsp_two_words;
        in_rsp_packet <= rsp_two_words;
        last_was_rsp  <= 1'b1;
      end else if (pick_rd) begin
        pkt_out_valid <= 1'b1;
        pkt_out_last  <= rd_main_word[32];
        in_rd_packet  <= ~rd_main_word[32];
        last_was_rsp  <= 1'b0;
        if (!in_rd_packet) begin
          rd_verdict <= (rd_main_word[31:24] == OP_VERDICT);
        end
      end else begin
        pkt_out_valid <= 1'b0;
      end
    end
  end

  // The round ends when the last word of its verdict is taken
  assign verdict_taken = pkt_out_valid & pkt_out_ready & pkt_out_last & ~last_was_rsp & rd_verdict;

  // Output data
  logic output_clk;

  cg_icg u_cg_output (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  /* verilator lint_off SYNCASYNCNET */

  // Only a word sent from a held response or a read word opens the gate
  assert property (@(posedge clk) !rst_n || !output_load
                   || (advance && (rsp_held || rd_main_valid)));
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_out_data <= '0;
    end else if (in_rsp_packet) begin
      pkt_out_data <= rsp_word1;
    end else if (pick_rsp) begin
      pkt_out_data <= rsp_word0;
    end else begin
      pkt_out_data <= rd_main_word[31:0];
    end
  end

endmodule
