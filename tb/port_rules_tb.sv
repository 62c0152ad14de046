// ============================================================================
// port_rules_tb.sv   Command and round rules of sts_top at its ports
// ============================================================================

`timescale 1ns/1ps

module port_rules_tb;

  import sts_tb_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam real DRIVE_SKEW     = 1.0;        // ns after the rising edge
  localparam real SMP_PERIOD_NS  = 8.012;
  localparam real WATCHDOG_NS    = 1.5e6;
  localparam int  MAX_WORDS      = 1 << 17;
  localparam int  MAX_EXPECT     = 1024;
  localparam int  MAX_TX         = 4096;
  localparam int  RESPONSE_LIMIT = 100;        // clk_core cycles, pkt_out free
  localparam int  BURST_DELAY    = 20;         // clk_smp cycles after the round start
  localparam int  BLOCKED_CYCLES = 2240;       // pkt_out held in the blocked_start tests

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  core_period_ns = 7.142;
  logic clk_core       = 1'b0;
  logic clk_smp        = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // Off the core grid, so that the two clocks never share an edge
  initial begin
    #(2.731);
    forever #(SMP_PERIOD_NS / 2.0) clk_smp = ~clk_smp;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_n         = 1'b1;
  logic        pkt_in_valid  = 1'b0;
  logic        pkt_in_ready;
  logic [31:0] pkt_in_data   = '0;
  logic        pkt_in_last   = 1'b0;
  logic        pkt_out_valid;
  logic        pkt_out_ready = 1'b0;
  logic [31:0] pkt_out_data;
  logic        pkt_out_last;
  logic        smp_valid     = 1'b0;
  logic [95:0] smp_data      = '0;
  logic        tx_valid;
  logic [15:0] tx_data;
  logic        tx_ready      = 1'b0;
  logic        pwr_off_req;
  logic        pwr_good      = 1'b1;
  logic        scan_en       = 1'b0;
  logic        scan_mode     = 1'b1;
  logic [7:0]  scan_out;

  sts_top dut (
    .clk_core      (clk_core),
    .clk_smp       (clk_smp),
    .rst_n         (rst_n),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_last   (pkt_in_last),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_last  (pkt_out_last),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_ready      (tx_ready),
    .pwr_off_req   (pwr_off_req),
    .pwr_good      (pwr_good),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  bit    failed    = 1'b0;
  string test_name = "";

  function automatic void fail(string message);
    if (!failed) $display("[%0.3f ns] %s: check failed: %s", $realtime, test_name, message);
    failed = 1'b1;
    $finish;
  endfunction

  final if (failed) $display("BENCH FAIL");

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
  end

  // ==========================================================================
  // Power manager
  // ==========================================================================

  // pwr_good falls 300 ns after pwr_off_req rises and returns 500 ns after it
  // falls, so the supply is never restored inside an off sequence
  initial begin
    forever begin
      @(posedge clk_core);
      if (pwr_off_req === 1'b1 && pwr_good === 1'b1) begin
        #(300.0);
        if (pwr_off_req === 1'b1) pwr_good = 1'b0;
      end else if (pwr_off_req === 1'b0 && pwr_good === 1'b0) begin
        #(500.0);
        if (pwr_off_req === 1'b0) pwr_good = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0] case_meta    [8];
  logic [35:0] case_packets [256];
  logic [35:0] case_expect  [MAX_EXPECT];
  logic [19:0] case_tx      [MAX_TX];
  logic [99:0] case_samples [MAX_WORDS];

  int          case_words      = 0;
  int          case_packet_len = 0;
  int          case_tx_count   = 0;
  int          case_segments   = 1;
  int          case_expect_len = 0;
  logic [31:0] case_counter0   = '0;

  // ==========================================================================
  // Port process
  // ==========================================================================

  // Every port is sampled at the rising edge and driven DRIVE_SKEW later by
  // this one process, so that acceptance cycles and drive order are exact.

  longint      cycle = 0;

  // Sample burst, started burst_wait clk_smp edges after it is set
  bit          burst_active   = 1'b0;
  int          burst_next     = 0;
  int          burst_wait     = 0;

  // Input words {gap, last, data}. A gap entry drives an idle cycle.
  logic [33:0] in_queue[$];
  int          in_taken = 0;
  longint      in_cycle[int];
  bit          in_gap   = 1'b0;

  // Output packets
  int          num_taps       = 48;
  logic [32:0] round_expect[$];
  logic [31:0] aon_first[$];
  logic [31:0] aon_second[$];
  bit          out_busy       = 1'b0;
  bit          out_round      = 1'b0;
  int          out_count      = 0;
  int          out_length     = 0;
  logic [31:0] out_header     = '0;
  logic [31:0] out_second     = '0;
  bit          out_waiting    = 1'b0;
  logic [32:0] out_held       = '0;
  bit          out_ready_on   = 1'b1;
  int          verdict_hold   = 0;             // verdict words taken before pkt_out_ready falls
  int          verdict_taken  = 0;

  // Transmit
  logic [15:0] tx_expect[$];
  bit          tx_ready_on    = 1'b1;
  bit          tx_free        = 1'b0;
  bit          tx_quiet       = 1'b0;
  string       tx_quiet_why   = "";
  int          tx_taken       = 0;
  int          tx_index       = 0;             // transfer of the expected sequence
  longint      tx_deadline    = 0;
  longint      tx_start_cycle = 0;
  bit          tx_offered     = 1'b0;

  // The word whose acceptance starts the bank 4 deadline and the burst
  int          start_word     = -1;

  // Power request
  bit          off_req_barred = 1'b0;
  string       off_req_why    = "";

  bit          outputs_armed  = 1'b0;

  function automatic void take_word(logic [31:0] data, logic last);
    if (!out_busy) begin
      out_header = data;
      out_count  = 0;
      out_length = packet_length(data, num_taps);
      out_round  = is_round_packet(data[31:24]);
      out_busy   = 1'b1;
      if (out_length == 0) fail($sformatf("unknown output packet header %08h", data));
    end
    out_count++;
    if (last !== (out_count == out_length))
      fail($sformatf("pkt_out_last %b on word %0d of packet %08h", last, out_count, out_header));

    if (out_round) begin
      if (round_expect.size() == 0)
        fail($sformatf("unexpected round output %09h", {last, data}));
      else if ({last, data} !== round_expect[0])
        fail($sformatf("round word %09h, expected %09h", {last, data}, round_expect[0]));
      void'(round_expect.pop_front());
      if (out_header[31:24] == OP_VERDICT) begin
        verdict_taken = out_count;
        if (verdict_hold > 0 && verdict_taken == verdict_hold) out_ready_on = 1'b0;
      end
    end else if (out_count == 2) begin
      out_second = data;
    end

    if (last) begin
      out_busy = 1'b0;
      if (!out_round) begin
        aon_first.push_back(out_header);
        aon_second.push_back(out_length == 2 ? out_second : 32'h0);
      end
    end
  endfunction

  function automatic void take_transfer(logic [15:0] data);
    if (tx_expect.size() > 0) begin
      if (data !== tx_expect[0])
        fail($sformatf("transmit transfer %0d of the sequence is %04h, expected %04h", tx_index, data, tx_expect[0]));
      void'(tx_expect.pop_front());
      tx_index++;
    end else if (!tx_free) begin
      fail($sformatf("unexpected transmit transfer %04h", data));
    end
    tx_taken++;
  endfunction

  always @(posedge clk_core) begin : ports
    cycle++;

    if (outputs_armed && $isunknown({pkt_in_ready, pkt_out_valid, tx_valid, pwr_off_req}))
      fail($sformatf("unknown output: pkt_in_ready %b pkt_out_valid %b tx_valid %b pwr_off_req %b",
                     pkt_in_ready, pkt_out_valid, tx_valid, pwr_off_req));

    // Packet input
    if (pkt_in_valid === 1'b1 && pkt_in_ready === 1'b1) begin
      if (in_taken == start_word) begin
        tx_offered     = 1'b0;
        tx_start_cycle = cycle;
        tx_deadline    = cycle + fill_bound_cycles(1) + 8;
        burst_wait     = BURST_DELAY;
      end
      in_cycle[in_taken] = cycle;
      in_taken++;
      void'(in_queue.pop_front());
    end else if (in_gap) begin
      void'(in_queue.pop_front());
    end

    // Packet output, held words unchanged
    if (out_waiting && (pkt_out_valid !== 1'b1 || {pkt_out_last, pkt_out_data} !== out_held))
      fail($sformatf("pkt_out word %09h changed or dropped while waiting", out_held));
    if (pkt_out_valid === 1'b1 && pkt_out_ready === 1'b1) take_word(pkt_out_data, pkt_out_last);
    out_waiting = pkt_out_valid === 1'b1 && pkt_out_ready !== 1'b1;
    out_held    = {pkt_out_last, pkt_out_data};

    // Transmit
    if (tx_quiet && tx_valid === 1'b1) fail($sformatf("tx_valid high %s", tx_quiet_why));
    if (tx_valid === 1'b1) tx_offered = 1'b1;
    if (tx_deadline > 0 && !tx_offered && cycle > tx_deadline)
      fail($sformatf("no transfer offered %0d cycles after the ROUND_START accepted at cycle %0d",
                     tx_deadline - tx_start_cycle, tx_start_cycle));
    if (tx_valid === 1'b1 && tx_ready === 1'b1) take_transfer(tx_data);

    // Power request
    if (off_req_barred && pwr_off_req === 1'b1) fail($sformatf("pwr_off_req high %s", off_req_why));

    #(DRIVE_SKEW);
    in_gap = in_queue.size() > 0 && in_queue[0][33];
    if (in_queue.size() > 0 && !in_gap) begin
      pkt_in_valid = 1'b1;
      pkt_in_last  = in_queue[0][32];
      pkt_in_data  = in_queue[0][31:0];
    end else begin
      pkt_in_valid = 1'b0;
      pkt_in_last  = 1'($urandom);
      pkt_in_data  = $urandom;
    end
    pkt_out_ready = out_ready_on;
    tx_ready      = tx_ready_on;
  end

  // ==========================================================================
  // Sample driver
  // ==========================================================================

  always @(posedge clk_smp) begin : samples
    if (burst_wait > 0) begin
      burst_wait--;
      if (burst_wait == 0) begin
        burst_next   = 0;
        burst_active = 1'b1;
      end
    end

    #(DRIVE_SKEW);
    if (burst_active) begin
      smp_valid = 1'b1;
      smp_data  = case_samples[burst_next][95:0];
      burst_next++;
      if (burst_next >= case_words) burst_active = 1'b0;
    end else begin
      smp_valid = 1'b0;
      smp_data  = {$urandom, $urandom, $urandom};
    end
  end

  // ==========================================================================
  // Block reset
  // ==========================================================================

  // The simulator does not pass a class method's write of a design input on
  // to the design, so the reset is driven here on request. scan_mode is high
  // over the first fall of rst_n, so that the switched reset also sees an
  // edge from a random start state.
  event reset_start;
  bit   reset_done = 1'b0;

  always @(reset_start) begin : block_reset
    #(0.2);
    rst_n = 1'b0;
    #(0.2);
    scan_mode = 1'b0;
    repeat (8) @(posedge clk_core);
    #(DRIVE_SKEW);
    rst_n      = 1'b1;
    reset_done = 1'b1;
  end

  // ==========================================================================
  // Procedures
  // ==========================================================================

  // The tasks sit in a class, which the simulator compiles once, while module
  // tasks are inlined at every call and make the build take minutes. They
  // write only bench variables, and the port process drives the ports.
  class Bench;


    task step(int cycles = 1);
      repeat (cycles) @(posedge clk_core);
      #(DRIVE_SKEW + 0.5);
    endtask

    task step_to(longint target);
      while (cycle < target) step();
    endtask

    // --------------------------------------------------------------------------
    // Case files
    // --------------------------------------------------------------------------

    task load_case(string name);
      string       folder = {"tests/cases/", name, "/"};
      logic [35:0] sentinel = 36'h2_0000_0000;

      for (int i = 0; i < 8; i++) case_meta[i] = '1;
      $readmemh({folder, "meta.hex"}, case_meta);
      if (case_meta[4] === '1) fail({name, ": meta.hex is incomplete"});
      case_words      = int'(case_meta[0]);
      case_packet_len = int'(case_meta[2]);
      case_tx_count   = int'(case_meta[3]);
      case_segments   = int'(case_meta[4]);
      if (case_words < 1 || case_words + 1 >= MAX_WORDS || case_packet_len < 2 || case_packet_len > 255
          || case_segments < 1 || case_segments > 4 || case_tx_count != TX_PER_SEGMENT * case_segments)
        fail({name, ": meta.hex out of range"});

      case_packets[case_packet_len - 1] = '1;
      case_packets[case_packet_len]     = '1;
      $readmemh({folder, "packets.hex"}, case_packets);
      if (case_packets[case_packet_len] !== '1
          || case_packets[case_packet_len - 1] !== {4'h1, header(OP_COMMAND, {16'h0, CMD_ROUND_START})})
        fail({name, ": packets.hex does not end with ROUND_START"});
      for (int i = 0; i + 1 < case_packet_len; i++)
        if (case_packets[i][31:24] == OP_WRITE && case_packets[i][7:0] == REG_CTR0)
          case_counter0 = case_packets[i + 1][31:0];

      case_samples[case_words - 1] = '1;
      case_samples[case_words]     = '1;
      $readmemh({folder, "samples.hex"}, case_samples);
      if (case_samples[case_words - 1][99:96] !== 4'h0 || case_samples[case_words] !== '1)
        fail({name, ": samples.hex is incomplete"});

      case_tx[case_tx_count - 1] = '1;
      case_tx[case_tx_count]     = '1;
      $readmemh({folder, "tx.hex"}, case_tx);
      if (case_tx[case_tx_count - 1][19:16] !== 4'h0 || case_tx[case_tx_count] !== '1)
        fail({name, ": tx.hex is incomplete"});

      for (int i = 0; i < MAX_EXPECT; i++) case_expect[i] = '1;
      $readmemh({folder, $sformatf("expect_%0d.hex", num_taps)}, case_expect);
      case_expect_len = -1;
      for (int i = 0; i < MAX_EXPECT && case_expect_len < 0; i++)
        if (case_expect[i] === sentinel) case_expect_len = i;
      if (case_expect_len < 2) fail({name, ": expect file has no end mark"});
    endtask

    // --------------------------------------------------------------------------
    // Packet input
    // --------------------------------------------------------------------------

    // Queues a packet behind any words still waiting and returns the index of
    // its last word
    task queue_packet(logic [31:0] words[$], output int index);
      foreach (words[i]) in_queue.push_back({1'b0, i == words.size() - 1, words[i]});
      index = in_taken + in_queue.size() - 1;
      foreach (in_queue[i]) if (in_queue[i][33]) index--;
    endtask

    task queue_gap(int cycles);
      repeat (cycles) in_queue.push_back({1'b1, 33'h0});
    endtask

    task queue_command(logic [7:0] code, output int index);
      queue_packet('{header(OP_COMMAND, {16'h0, code})}, index);
    endtask

    task wait_taken(int index, int limit, string what);
      int waited = 0;
      while (in_taken <= index) begin
        step();
        if (++waited > limit) fail($sformatf("%s not accepted within %0d cycles", what, limit));
      end
    endtask

    task send_packet(logic [31:0] words[$]);
      int index;
      queue_packet(words, index);
      wait_taken(index, RESPONSE_LIMIT + 8 * words.size(), "packet");
    endtask

    task command(logic [7:0] code, output longint accepted);
      int index;
      queue_command(code, index);
      wait_taken(index, RESPONSE_LIMIT, $sformatf("command %0d", code));
      accepted = in_cycle[index];
    endtask

    task reg_write(logic [7:0] address, logic [31:0] data);
      send_packet('{header(OP_WRITE, {16'h0, address}), data});
    endtask

    // Configuration of the loaded case, every word before its ROUND_START
    task send_config();
      logic [31:0] words[$];
      for (int i = 0; i + 1 < case_packet_len; i++) begin
        words.push_back(case_packets[i][31:0]);
        if (case_packets[i][32]) begin
          send_packet(words);
          words.delete();
        end
      end
    endtask

    // --------------------------------------------------------------------------
    // Responses
    // --------------------------------------------------------------------------

    task next_response(output logic [31:0] first, output logic [31:0] second, input string what);
      int waited = 0;
      while (aon_first.size() == 0) begin
        step();
        if (++waited > RESPONSE_LIMIT) fail($sformatf("no response to %s", what));
      end
      first  = aon_first.pop_front();
      second = aon_second.pop_front();
    endtask

    task reg_read(logic [7:0] address, output logic [31:0] value);
      logic [31:0] first;
      int          index;
      queue_packet('{header(OP_READ, {16'h0, address})}, index);
      wait_taken(index, RESPONSE_LIMIT, "READ");
      next_response(first, value, $sformatf("READ of 0x%02h", address));
      if (first !== header(OP_READ_RSP, {16'h0, address}))
        fail($sformatf("READ of 0x%02h answered with %08h", address, first));
    endtask

    task expect_refused(string what);
      logic [31:0] first, second;
      next_response(first, second, what);
      if (first !== error_word(OP_COMMAND, ERR_REFUSED))
        fail($sformatf("%s answered with %08h, expected %08h", what, first, error_word(OP_COMMAND, ERR_REFUSED)));
    endtask

    // A READ of ID follows, so any response still queued shows up first
    task expect_no_response(string what);
      logic [31:0] first, second;
      int          index;
      queue_packet('{header(OP_READ, {16'h0, REG_ID})}, index);
      wait_taken(index, RESPONSE_LIMIT, "READ");
      next_response(first, second, "READ of ID");
      if (first !== header(OP_READ_RSP, {16'h0, REG_ID}))
        fail($sformatf("%s answered with %08h, expected no response", what, first));
    endtask

    task check_status(logic [31:0] mask, logic [31:0] expected, string what);
      logic [31:0] value;
      reg_read(REG_STATUS, value);
      if ((value & mask) !== expected)
        fail($sformatf("STATUS %08h %s, expected %08h under mask %08h", value, what, expected, mask));
    endtask

    // --------------------------------------------------------------------------
    // Rounds
    // --------------------------------------------------------------------------

    task expect_verdict(logic [7:0] status, int segments);
      round_expect.push_back({1'b0, verdict_header(segments, 8'h00, status)});
      round_expect.push_back({1'b1, 24'h0, 8'(num_taps)});
    endtask

    task expect_case_output();
      for (int i = 0; i < case_expect_len; i++) round_expect.push_back(case_expect[i][32:0]);
    endtask

    task expect_case_tx();
      if (tx_expect.size() == 0) tx_index = 0;
      for (int i = 0; i < case_tx_count; i++) tx_expect.push_back(case_tx[i][15:0]);
    endtask

    task wait_round_output(int limit, bit responses_allowed, string what);
      int waited = 0;
      while (round_expect.size() > 0 || out_busy) begin
        step();
        if (!responses_allowed && aon_first.size() > 0)
          fail($sformatf("response %08h while waiting for the verdict of %s", aon_first[0], what));
        if (++waited > limit)
          fail($sformatf("%0d round words of %s missing after %0d cycles", round_expect.size(), what, limit));
      end
    endtask

    task check_round_end(logic [7:0] status);
      check_status(32'h0000_0F02, {20'h0, status[3:0], 8'h00}, "after the verdict");
    endtask

    task wait_tx_done(int limit = 8000);
      int waited = 0;
      while (tx_expect.size() > 0) begin
        step(8);
        waited += 8;
        if (waited > limit) fail($sformatf("%0d transmit transfers missing", tx_expect.size()));
      end
      step(4);
      check_status(32'h0000_0004, 32'h0, "after the last transfer");
    endtask

    // ROUND_START with the domain off, then STATUS until the domain is on.
    // Returns the cycle of the READ that saw it on.
    task power_up_round(output longint on_cycle);
      logic [31:0] value;
      longint      accepted;
      int          polls = 0;
      command(CMD_ROUND_START, accepted);
      do begin
        reg_read(REG_STATUS, value);
        if (++polls > 400) fail("domain did not power up");
      end while (!value[ST_DOMAIN_ON]);
      on_cycle = cycle;
    endtask

    task abort_round(int segments, string what);
      longint accepted;
      expect_verdict(RS_ABORT, segments);
      command(CMD_ABORT, accepted);
      wait_round_output(200, 1'b0, what);
      check_round_end(RS_ABORT);
    endtask

    // Domain on, no round and no transmit sequence, with one_seg configured
    task warm_up();
      longint on_cycle;
      load_case("one_seg");
      send_config();
      expect_case_tx();
      power_up_round(on_cycle);
      step(20);
      abort_round(1, "the first round");
      wait_tx_done();
    endtask

    task power_down_accepted(string what);
      longint accepted;
      int     waited = 0;
      command(CMD_POWER_DOWN, accepted);
      expect_no_response(what);
      while (pwr_off_req !== 1'b1) begin
        step();
        if (++waited > 40) fail($sformatf("pwr_off_req low after %s", what));
      end
    endtask

    task wait_power_off();
      int waited = 0;
      while (pwr_good !== 1'b0) begin
        step();
        if (++waited > 400) fail("pwr_good did not fall");
      end
      step(8);
    endtask

    // No transfer is offered up to a cycle, and STATUS shows no transmit
    // sequence and no filled transmit bank meanwhile
    task watch_no_transmit(longint last_cycle, string why);
      tx_quiet     = 1'b1;
      tx_quiet_why = why;
      while (cycle < last_cycle) begin
        check_status(32'h00F0_0004, 32'h0, why);
        step(400);
      end
      tx_quiet = 1'b0;
    endtask

    // ==========================================================================
    // DISCARD
    // ==========================================================================

    // Held round start of three segments, ABORT, and DISCARD while the
    // receive fill runs, so the transmit fill is still due
    task test_discard_due();
      longint on_cycle, accepted;
      load_case("three_seg");
      send_config();
      power_up_round(on_cycle);
      step(12);
      abort_round(3, "the round of three segments");
      step_to(on_cycle + 160);
      command(CMD_DISCARD, accepted);
      expect_no_response("DISCARD after the verdict");
      watch_no_transmit(on_cycle + fill_bound_cycles(7) + 800, "after a DISCARD during the receive fill");
      power_down_accepted("POWER_DOWN after DISCARD");
    endtask

    // A transmit fill paused by the next round, whose own fill is then due
    task test_discard_paused();
      longint on_cycle, started;
      load_case("one_seg");
      send_config();
      reg_write(REG_CTR0, case_counter0 ^ 32'h0100_0000);
      power_up_round(on_cycle);
      step(12);
      abort_round(1, "the first round");
      step_to(on_cycle + fill_bound_cycles(0) + 200);

      reg_write(REG_CTR0, case_counter0 ^ 32'h0200_0000);
      command(CMD_ROUND_START, started);
      check_status(32'h00F0_0000, 32'h0, "with the first transmit fill paused (bench)");
      step(12);
      abort_round(1, "the second round");
      step_to(started + 100);
      command(CMD_DISCARD, started);
      expect_no_response("DISCARD after the verdict");
      watch_no_transmit(started + fill_bound_cycles(7) + 800, "after a DISCARD with a paused fill");
      power_down_accepted("POWER_DOWN after DISCARD");
    endtask

    // A transmit fill that waits for the stream of an earlier round
    task test_discard_waiting();
      longint on_cycle, started;
      load_case("one_seg");
      send_config();
      reg_write(REG_CTR0, case_counter0 ^ 32'h0100_0000);
      tx_ready_on = 1'b0;
      power_up_round(on_cycle);
      step(12);
      abort_round(1, "the first round");
      while (tx_valid !== 1'b1) begin
        step();
        if (cycle > on_cycle + fill_bound_cycles(1) + 100) fail("first transmit sequence not offered");
      end

      reg_write(REG_CTR0, case_counter0 ^ 32'h0200_0000);
      command(CMD_ROUND_START, started);
      step(12);
      abort_round(1, "the second round");
      step_to(started + fill_bound_cycles(0) + 100);
      command(CMD_DISCARD, started);
      expect_no_response("DISCARD in mid-stream");
      step(4);
      tx_ready_on = 1'b1;
      watch_no_transmit(started + fill_bound_cycles(7) + 800, "after a DISCARD with a fill waiting");
      power_down_accepted("POWER_DOWN after DISCARD");
    endtask

    // Three aborted rounds, the first one's sequence part sent and two fills
    // behind it, then DISCARD and a fourth round
    task test_discard_queue();
      longint on_cycle, started;
      int     sent;
      load_case("one_seg");
      send_config();
      reg_write(REG_CTR0, case_counter0 ^ 32'h0100_0000);
      tx_ready_on = 1'b0;
      tx_free     = 1'b1;
      power_up_round(on_cycle);
      step(12);
      abort_round(1, "round 1");
      while (tx_valid !== 1'b1) begin
        step();
        if (cycle > on_cycle + fill_bound_cycles(1) + 100) fail("round 1 sequence not offered");
      end
      tx_ready_on = 1'b1;
      while (tx_taken < 100) step();
      tx_ready_on = 1'b0;

      for (int round = 2; round <= 3; round++) begin
        reg_write(REG_CTR0, case_counter0 ^ (32'h0100_0000 * round));
        command(CMD_ROUND_START, started);
        step(12);
        abort_round(1, $sformatf("round %0d", round));
      end
      step_to(started + fill_bound_cycles(0) + 100);
      sent = tx_taken;
      tx_ready_on = 1'b1;
      while (tx_taken < sent + 100) step();
      tx_ready_on = 1'b0;

      command(CMD_DISCARD, started);
      expect_no_response("DISCARD in mid-stream");
      tx_free     = 1'b0;
      tx_ready_on = 1'b1;
      tx_quiet    = 1'b1;
      tx_quiet_why = "after DISCARD and before the next round";
      step(200);

      // Round 4 sends its own sequence from the first transfer
      reg_write(REG_CTR0, case_counter0);
      expect_case_tx();
      tx_quiet = 1'b0;
      command(CMD_ROUND_START, started);
      step(12);
      abort_round(1, "round 4");
      wait_tx_done(fill_bound_cycles(7) + 2000);
      power_down_accepted("POWER_DOWN after the last transfer");
    endtask

    // ==========================================================================
    // Round start
    // ==========================================================================

    // ROUND_START and a second request offered 1 + gap cycles after it is
    // accepted. The block may hold pkt_in_ready low for a while after a last
    // word, and the second request is then taken at the first edge it allows.
    int pair_distance = 0;

    task start_pair(logic [31:0] second, int gap, output int index);
      int first;
      queue_command(CMD_ROUND_START, first);
      queue_gap(gap);
      queue_packet('{second}, index);
      wait_taken(index, RESPONSE_LIMIT, "request after ROUND_START");
      pair_distance = int'(in_cycle[index] - in_cycle[first]);
      if (pair_distance < gap + 1) fail($sformatf("bench: second request taken %0d cycles after ROUND_START", pair_distance));
      $display("[%0.3f ns] %08h taken %0d cycles after ROUND_START", $realtime, second, pair_distance);
    endtask

    task test_start_abort();
      int index;
      warm_up();
      for (int gap = 0; gap < 2; gap++) begin
        expect_case_tx();
        expect_verdict(RS_ABORT, 1);
        start_pair(header(OP_COMMAND, {16'h0, CMD_ABORT}), gap, index);
        wait_round_output(400, 1'b0, $sformatf("the round aborted %0d cycles after its ROUND_START", pair_distance));
        expect_no_response("ABORT");
        check_round_end(RS_ABORT);
        wait_tx_done();
      end
    endtask

    task test_start_discard();
      int     index;
      longint accepted;
      warm_up();
      for (int gap = 0; gap < 2; gap++) begin
        expect_case_tx();
        start_pair(header(OP_COMMAND, {16'h0, CMD_DISCARD}), gap, index);
        expect_refused($sformatf("DISCARD taken %0d cycles after ROUND_START", pair_distance));
        step(12);
        abort_round(1, "the round");
        wait_tx_done();
      end
    endtask

    task test_start_status();
      int          index;
      logic [31:0] first, value;
      warm_up();
      for (int gap = 0; gap < 5; gap++) begin
        expect_case_tx();
        start_pair(header(OP_READ, {16'h0, REG_STATUS}), gap, index);
        next_response(first, value, "READ of STATUS");
        if (first !== header(OP_READ_RSP, {16'h0, REG_STATUS}))
          fail($sformatf("READ of STATUS answered with %08h", first));
        if (value[3:0] !== 4'b0011 && value[3:0] !== 4'b0111)
          fail($sformatf("STATUS %08h read %0d cycles after ROUND_START", value, pair_distance));
        step(12);
        abort_round(1, "the round");
        wait_tx_done();
      end
    endtask

    // STATUS read back to back, four READs at a time, through each on sequence
    // of a held start. The lead grows by a cycle each time, which moves the
    // reads against the end of the sequence. POWER_DOWN clears the key, so
    // every round writes its configuration again.
    task test_start_held();
      logic [31:0] first, value;
      int          index;
      int          after;
      int          polls;
      load_case("one_seg");
      for (int lead = 0; lead < 8; lead++) begin
        send_config();
        expect_case_tx();
        queue_command(CMD_ROUND_START, index);
        queue_gap(lead);
        after = -1;
        polls = 0;
        while (after < 8) begin
          for (int i = 0; i < 4; i++) queue_packet('{header(OP_READ, {16'h0, REG_STATUS})}, index);
          for (int i = 0; i < 4; i++) begin
            next_response(first, value, "READ of STATUS");
            if (first !== header(OP_READ_RSP, {16'h0, REG_STATUS}))
              fail($sformatf("READ of STATUS answered with %08h", first));
            if (value[ST_BUSY] && value[ST_PENDING])
              fail($sformatf("STATUS %08h shows the round busy and its start pending", value));
            if (value[ST_DOMAIN_ON] && (!value[ST_BUSY] || value[ST_PENDING]))
              fail($sformatf("STATUS %08h with the domain on after a held start", value));
            if (!value[ST_DOMAIN_ON] && (value[ST_BUSY] || !value[ST_PENDING]))
              fail($sformatf("STATUS %08h during the power-up of a held start", value));
            if (value[ST_DOMAIN_ON] || after >= 0) after++;
          end
          if (++polls > 200) fail("domain did not power up");
        end
        step(12);
        abort_round(1, "the held round");
        wait_tx_done();
        power_down_accepted("POWER_DOWN after the round");
        wait_power_off();
      end
    endtask

    // ==========================================================================
    // Held verdict
    // ==========================================================================

    // An aborted round's verdict waits at pkt_out while a request is taken
    task verdict_held(logic [31:0] request, string what);
      longint      on_cycle, accepted;
      logic [31:0] first, value;
      int          index;
      int          waited = 0;
      load_case("one_seg");
      send_config();
      expect_case_tx();
      power_up_round(on_cycle);
      step(20);

      out_ready_on = 1'b0;
      expect_verdict(RS_ABORT, 1);
      command(CMD_ABORT, accepted);
      while (pkt_out_valid !== 1'b1) begin
        step();
        if (++waited > RESPONSE_LIMIT) fail("verdict not offered after ABORT");
      end
      step(30);

      off_req_barred = 1'b1;
      off_req_why    = {"with the verdict held, after ", what};
      queue_packet('{request}, index);
      wait_taken(index, RESPONSE_LIMIT, what);
      step(40);
      out_ready_on = 1'b1;
      wait_round_output(RESPONSE_LIMIT, 1'b1, "the held round");

      if (request == header(OP_COMMAND, {16'h0, CMD_ABORT})) begin
        expect_no_response({what, " with the verdict held"});
      end else if (request[31:24] == OP_READ) begin
        next_response(first, value, what);
        if (first !== header(OP_READ_RSP, {16'h0, REG_STATUS}))
          fail($sformatf("%s answered with %08h", what, first));
        if (!value[ST_BUSY]) fail($sformatf("STATUS %08h with the verdict held", value));
      end else begin
        expect_refused({what, " with the verdict held"});
      end
      step(20);
      off_req_barred = 1'b0;
      check_round_end(RS_ABORT);
      wait_tx_done();
    endtask

    // An OK round whose verdict is held after its third word
    task verdict_ok_held(logic [7:0] code, string what);
      longint      on_cycle, accepted;
      logic [31:0] value;
      int          waited = 0;
      load_case("one_seg");
      send_config();
      expect_case_output();
      expect_case_tx();
      power_up_round(on_cycle);
      burst_wait = BURST_DELAY;

      verdict_hold = 3;
      while (out_ready_on) begin
        step(8);
        waited += 8;
        if (waited > 60000) fail("verdict not reached");
      end
      verdict_hold = 0;
      step(30);

      off_req_barred = 1'b1;
      off_req_why    = {"with the verdict held, after ", what};
      command(code, accepted);
      step(40);
      out_ready_on = 1'b1;
      wait_round_output(RESPONSE_LIMIT, 1'b1, "the held round");
      expect_refused({what, " with the verdict held"});
      step(20);
      off_req_barred = 1'b0;
      check_round_end(RS_OK);
      check_status(32'h0000_0001, 32'h1, "after the refused request");
      reg_read(REG_RX_WORDS, value);
      if (value != case_words) fail($sformatf("RX_WORDS %0d after a burst of %0d words", value, case_words));
      wait_tx_done();
    endtask

    // ==========================================================================
    // Round cases
    // ==========================================================================

    // A whole round of a case with the domain off at its start, every output
    // word and transfer checked against the case's expect files
    task test_round_case(string name);
      longint      on_cycle;
      logic [31:0] value;
      load_case(name);
      send_config();
      expect_case_output();
      expect_case_tx();
      power_up_round(on_cycle);
      burst_wait = BURST_DELAY;
      wait_round_output(60000, 1'b0, {"the round of ", name});
      check_round_end(RS_OK);
      reg_read(REG_RX_WORDS, value);
      if (value != case_words) fail($sformatf("RX_WORDS %0d after a burst of %0d words", value, case_words));
      wait_tx_done();
    endtask

    // ==========================================================================
    // Blocked output
    // ==========================================================================

    // READs whose responses wait at a blocked pkt_out, then ROUND_START. The
    // round starts at the edge that accepts its word, which may come before or
    // after pkt_out_ready returns.
    task test_blocked_start(int responses);
      int          index;
      longint      release_cycle;
      logic [31:0] first, value;
      warm_up();
      expect_case_output();
      expect_case_tx();

      out_ready_on = 1'b0;
      for (int i = 0; i < responses; i++) queue_packet('{header(OP_READ, {16'h0, REG_STATUS})}, index);
      wait_taken(index - responses + 1, RESPONSE_LIMIT, "READ");
      queue_gap(10);
      queue_command(CMD_ROUND_START, index);
      start_word    = index;
      release_cycle = cycle + 10 + BLOCKED_CYCLES;

      step_to(release_cycle);
      out_ready_on = 1'b1;
      wait_taken(index, 400, "ROUND_START after pkt_out_ready returned");
      for (int i = 0; i < responses; i++) begin
        next_response(first, value, "READ of STATUS");
        if (first !== header(OP_READ_RSP, {16'h0, REG_STATUS}))
          fail($sformatf("READ of STATUS answered with %08h", first));
      end
      wait_round_output(60000, 1'b0, "the round started behind a held response");
      tx_deadline = 0;
      start_word  = -1;
      check_round_end(RS_OK);
      reg_read(REG_RX_WORDS, value);
      if (value != case_words) fail($sformatf("RX_WORDS %0d after a burst of %0d words", value, case_words));
      wait_tx_done();
    endtask

    // ==========================================================================
    // Runs
    // ==========================================================================

    // Every test starts from a block reset with the bench's own state cleared
    task reset_block();
      logic [31:0] value;

      in_queue.delete();
      round_expect.delete();
      aon_first.delete();
      aon_second.delete();
      tx_expect.delete();
      out_ready_on   = 1'b1;
      verdict_hold   = 0;
      tx_ready_on    = 1'b1;
      tx_free        = 1'b0;
      tx_quiet       = 1'b0;
      tx_deadline    = 0;
      start_word     = -1;
      off_req_barred = 1'b0;
      burst_active   = 1'b0;
      burst_wait     = 0;
      outputs_armed  = 1'b0;

      // The delay lets the reset process reach its wait before the first request
      reset_done = 1'b0;
      #(0.1);
      -> reset_start;
      do step(); while (!reset_done);
      out_busy      = 1'b0;
      outputs_armed = 1'b1;
      step(4);
      reg_read(REG_ID, value);
      if (value[31:8] !== ID_PREFIX) fail($sformatf("ID reads %08h", value));
      num_taps = int'(value[7:0]);
    endtask

    task run_test(string name);
      test_name = name;
      reset_block();
      case (name)
        "discard_due":            test_discard_due();
        "discard_paused":         test_discard_paused();
        "discard_waiting":        test_discard_waiting();
        "discard_queue":          test_discard_queue();
        "start_abort":            test_start_abort();
        "start_discard":          test_start_discard();
        "start_status":           test_start_status();
        "start_held":             test_start_held();
        "verdict_power_down":     verdict_held(header(OP_COMMAND, {16'h0, CMD_POWER_DOWN}), "POWER_DOWN");
        "verdict_round_start":    verdict_held(header(OP_COMMAND, {16'h0, CMD_ROUND_START}), "ROUND_START");
        "verdict_discard":        verdict_held(header(OP_COMMAND, {16'h0, CMD_DISCARD}), "DISCARD");
        "verdict_abort":          verdict_held(header(OP_COMMAND, {16'h0, CMD_ABORT}), "ABORT");
        "verdict_status":         verdict_held(header(OP_READ, {16'h0, REG_STATUS}), "READ of STATUS");
        "verdict_ok_power_down":  verdict_ok_held(CMD_POWER_DOWN, "POWER_DOWN");
        "verdict_ok_round_start": verdict_ok_held(CMD_ROUND_START, "ROUND_START");
        "blocked_start":          test_blocked_start(1);
        "blocked_start_two":      test_blocked_start(2);
        "blocked_start_three":    test_blocked_start(3);
        "weak_first":             test_round_case("weak_first");
        default:                  fail("unknown test");
      endcase

      // Nothing left over
      step(20);
      expect_no_response("the end of the test");
      if (round_expect.size() != 0) fail("expected round output missing");
      if (tx_expect.size() != 0)    fail("expected transmit transfers missing");
      $display("[%0.3f ns] %s passed", $realtime, name);
    endtask

  endclass

  // +test=first,second runs the tests in that order, each after a reset
  initial begin : main
    static Bench bench = new;
    string list;
    int    from = 0;
    if (!$value$plusargs("test=%s", list)) begin
      test_name = "none";
      fail("no +test= given");
    end
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        bench.run_test(list.substr(from, i - 1));
        from = i + 1;
      end
    end
    if (!failed) begin
      $display("[%0.3f ns] %s: %0d clk_core cycles", $realtime, list, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
