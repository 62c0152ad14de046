// ============================================================================
// cir_readout.sv   CIR and verdict packet stream
// ============================================================================

module cir_readout #(
  parameter int NUM_TAPS = 48
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              rst_n,

  input  logic              start,
  input  logic [3:0]        status,
  input  logic [2:0]        segments,

  // verdict from fp_check, stable from its done to the next start
  input  logic [7:0]        first_path,
  input  logic [7:0]        spread,
  input  logic [2:0]        flags,
  input  logic [3:0][7:0]   seg_first_path,
  input  logic [3:0][7:0]   seg_peak_index,
  input  logic [3:0]        seg_early,
  input  logic [3:0][19:0]  seg_peak,
  input  logic [3:0][19:0]  seg_noise,
  input  logic [3:0][19:0]  seg_sidelobe,

  // CIR read port. Bits [63:60] of a CIR word hold no tap.
  output logic              cir_en,
  output logic [1:0]        cir_bank,
  output logic [5:0]        cir_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       cir_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic              rd_valid,
  output logic [31:0]       rd_data,
  output logic              rd_last,
  input  logic              rd_ready,

  output logic              done
);

  localparam int         LOW_TAPS  = (NUM_TAPS < 64) ? NUM_TAPS : 64;
  localparam int         TAP_WORDS = 2 * NUM_TAPS;
  localparam logic [7:0] TAPS      = 8'(NUM_TAPS);
  localparam int         DEPTH     = 4;

  typedef enum logic [2:0] {
    WORD_CIR_HEADER,
    WORD_CIR_TAP,
    WORD_VERDICT_HEADER,
    WORD_VERDICT_SUMMARY,
    WORD_SEGMENT
  } word_kind_t;

  // CIR fields in a memory word
  localparam logic [1:0] FIELD_I     = 2'd0;
  localparam logic [1:0] FIELD_Q     = 2'd1;
  localparam logic [1:0] FIELD_UPPER = 2'd2;

  typedef struct packed {
    word_kind_t kind;
    logic [1:0] segment;
    logic [1:0] field;
    logic [1:0] index;
    logic       last;
    logic       final_word;
  } word_tag_t;

  // ==========================================================================
  // Word sequence
  // ==========================================================================

  logic       active;
  logic       status_ok;
  word_kind_t kind;
  logic [1:0] segment;
  logic [1:0] last_segment;
  logic [7:0] word;
  logic       issue;
  logic [2:0] queued;
  logic [2:0] in_flight;
  word_tag_t  tag;
  word_tag_t  tag_d1;
  word_tag_t  tag_d2;
  word_tag_t  tag_d3;
  logic       valid_d1;
  logic       valid_d2;
  logic       valid_d3;
  logic [7:0] tap;

  assign tap       = word >> 1;
  assign in_flight = 3'(valid_d1) + 3'(valid_d2) + 3'(valid_d3);
  assign issue     = active && (queued + in_flight < 3'(DEPTH));

  always_comb begin
    tag         = '0;
    tag.kind    = kind;
    tag.segment = segment;
    tag.index   = word[1:0];
    if (tap < 8'(LOW_TAPS)) begin
      tag.field = word[0] ? FIELD_Q : FIELD_I;
    end else begin
      tag.field = FIELD_UPPER;
    end
    case (kind)
      WORD_CIR_TAP:         tag.last = (word == 8'(TAP_WORDS - 1));
      WORD_VERDICT_SUMMARY: tag.last = !status_ok;
      WORD_SEGMENT:         tag.last = (word[1:0] == 2'd3) && (segment == last_segment);
      default:              tag.last = 1'b0;
    endcase
    tag.final_word = tag.last && kind != WORD_CIR_TAP;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      status_ok    <= 1'b0;
      kind         <= WORD_CIR_HEADER;
      segment      <= '0;
      last_segment <= '0;
      word         <= '0;
    end else if (start) begin
      active       <= 1'b1;
      status_ok    <= (status == 4'd0);
      kind         <= (status == 4'd0) ? WORD_CIR_HEADER : WORD_VERDICT_HEADER;
      segment      <= '0;
      last_segment <= 2'(segments - 3'd1);
      word         <= '0;
    end else if (issue) begin
      case (kind)
        WORD_CIR_HEADER: begin
          kind <= WORD_CIR_TAP;
          word <= '0;
        end
        WORD_CIR_TAP: begin
          word <= word + 8'd1;
          if (word == 8'(TAP_WORDS - 1)) begin
            segment <= segment + 2'd1;
            kind    <= (segment == last_segment) ? WORD_VERDICT_HEADER : WORD_CIR_HEADER;
          end
        end
        WORD_VERDICT_HEADER: begin
          kind <= WORD_VERDICT_SUMMARY;
        end
        WORD_VERDICT_SUMMARY: begin
          kind    <= WORD_SEGMENT;
          segment <= '0;
          word    <= '0;
          active  <= status_ok;
        end
        default: begin
          word <= word + 8'd1;
          if (word[1:0] == 2'd3) begin
            segment <= segment + 2'd1;
            if (segment == last_segment) begin
              active <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // CIR reads
  // ==========================================================================

  // Every stream word passes the same pipeline as a memory read,
  // so the order on rd_data is the order of issue. Only tap words of the
  // configured segments are read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cir_en   <= 1'b0;
      cir_bank <= '0;
      cir_addr <= '0;
      valid_d1 <= 1'b0;
      valid_d2 <= 1'b0;
      valid_d3 <= 1'b0;
      tag_d1   <= '0;
      tag_d2   <= '0;
      tag_d3   <= '0;
    end else begin
      cir_en   <= issue && kind == WORD_CIR_TAP;
      cir_bank <= segment;
      if (tap < 8'(LOW_TAPS)) begin
        cir_addr <= tap[5:0];
      end else begin
        cir_addr <= 6'({tap - 8'(LOW_TAPS), word[0]});
      end
      valid_d1 <= issue;
      tag_d1   <= tag;
      valid_d2 <= valid_d1;
      tag_d2   <= tag_d1;
      valid_d3 <= valid_d2;
      tag_d3   <= tag_d2;
    end
  end

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  logic [19:0] field_value;
  logic [31:0] word_value;

  always_comb begin
    case (tag_d3.field)
      FIELD_I: field_value = cir_rdata[39:20];
      FIELD_Q: field_value = cir_rdata[19:0];
      default: field_value = (NUM_TAPS > 64) ? cir_rdata[59:40] : cir_rdata[19:0];
    endcase
  end

  always_comb begin
    case (tag_d3.kind)
      WORD_CIR_HEADER: begin
        word_value = {8'h81, 6'h00, tag_d3.segment, 8'h00, TAPS};
      end
      WORD_CIR_TAP: begin
        word_value = {{12{field_value[19]}}, field_value};
      end
      WORD_VERDICT_HEADER: begin
        word_value = {8'h82, 5'h00, segments, (status_ok ? {5'h00, flags} : 8'h00), 4'h0, status};
      end
      WORD_VERDICT_SUMMARY: begin
        word_value = status_ok ? {8'h00, first_path, spread, TAPS} : {24'h0, TAPS};
      end
      default: begin
        case (tag_d3.index)
          2'd0:    word_value = {seg_first_path[tag_d3.segment], seg_peak_index[tag_d3.segment],
                                 7'h00, seg_early[tag_d3.segment], 6'h00, tag_d3.segment};
          2'd1:    word_value = {12'h000, seg_peak[tag_d3.segment]};
          2'd2:    word_value = {12'h000, seg_noise[tag_d3.segment]};
          default: word_value = {12'h000, seg_sidelobe[tag_d3.segment]};
        endcase
      end
    endcase
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic [33:0] queue [DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic        push;
  logic        pop;

  assign push = valid_d3;
  assign pop  = rd_valid && rd_ready;

  logic queue_clk;

  cg_icg u_cg_queue (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  // Reset gates the check, which lint counts as a synchronous use of rst_n.
  /* verilator lint_off SYNCASYNCNET */

  // Only a word issued three cycles earlier enters the queue
  assert property (@(posedge clk) !rst_n || !push || $past(issue, 3));
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        queue[i] <= '0;
      end
    end else begin
      queue[tail] <= {tag_d3.final_word, tag_d3.last, word_value};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head   <= '0;
      tail   <= '0;
      queued <= '0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      queued <= queued + 3'(push) - 3'(pop);
    end
  end

  assign rd_valid = (queued != 3'd0);
  assign rd_data  = queue[head][31:0];
  assign rd_last  = queue[head][32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= pop && queue[head][33];
    end
  end

endmodule
