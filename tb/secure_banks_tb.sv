// ============================================================================
// secure_banks_tb.sv   Scan enable pulses at every polarity bank
// ============================================================================

`timescale 1ns/1ps

module secure_banks_tb;

  import sts_tb_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam real   SMP_PERIOD_NS  = 8.012;
  localparam real   DRIVE_SKEW     = 1.0;
  localparam real   WATCHDOG_NS    = 1.0e6;
  localparam real   POWER_DELAY_NS = 200.0;
  localparam real   RESET_MIN_NS   = 40.0;
  localparam int    RESPONSE_LIMIT = 400;
  localparam int    MAX_WORDS      = 1 << 17;
  localparam string CASE_DIR       = "tests/cases/four_seg/";

  // Pulse windows
  localparam int FILL_PULSES    = 64;
  localparam int FILL_LEAD      = 32;
  localparam int TX_PULSES      = 24;
  localparam int TX_OFFSET      = 128;
  localparam int RX_FIRST_GROUP = 160;
  localparam int RX_GROUPS      = 8;
  localparam int RX_PULSES      = 16;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period_ns = 7.142;

  logic clk_core = 1'b0;
  logic clk_smp  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(2.371);
    forever #(SMP_PERIOD_NS / 2.0) clk_smp = ~clk_smp;
  end

  longint core_cycle = 0;

  always @(posedge clk_core) core_cycle++;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_n         = 1'b0;
  logic        pkt_in_valid  = 1'b0;
  logic        pkt_in_ready;
  logic [31:0] pkt_in_data   = '0;
  logic        pkt_in_last   = 1'b0;
  logic        pkt_out_valid;
  logic        pkt_out_ready = 1'b1;
  logic [31:0] pkt_out_data;
  logic        pkt_out_last;
  logic        smp_valid     = 1'b0;
  logic [95:0] smp_data      = '0;
  logic        tx_valid;
  logic [15:0] tx_data;
  logic        tx_ready      = 1'b0;
  logic        pwr_off_req;
  logic        pwr_good      = 1'b0;
  logic        scan_en       = 1'b0;
  logic        scan_mode     = 1'b0;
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
  // Verdict
  // ==========================================================================

  bit    failed = 1'b0;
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

  // pwr_good follows pwr_off_req after a fixed delay
  always @(posedge clk_core) begin
    if (pwr_off_req === 1'b0 && pwr_good === 1'b0) begin
      #(POWER_DELAY_NS);
      if (pwr_off_req === 1'b0) pwr_good = 1'b1;
    end else if (pwr_off_req === 1'b1 && pwr_good === 1'b1) begin
      #(POWER_DELAY_NS);
      if (pwr_off_req === 1'b1) pwr_good = 1'b0;
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0] meta     [5];
  logic [35:0] packets  [256];
  logic [99:0] samples  [MAX_WORDS];

  int          burst_words  = 0;
  int          packet_words = 0;
  int          segments     = 0;
  int          tx_total     = 0;
  int          window_start = 0;

  task automatic load_case();
    $readmemh({CASE_DIR, "meta.hex"}, meta);
    burst_words  = int'(meta[0]);
    packet_words = int'(meta[2]);
    tx_total     = int'(meta[3]);
    segments     = int'(meta[4]);
    if (segments != 4 || packet_words < 2 || packet_words > 255 || burst_words < 1 || burst_words >= MAX_WORDS)
      fail("meta.hex is not that of a four-segment case");

    packets[packet_words] = '1;
    $readmemh({CASE_DIR, "packets.hex"}, packets);
    if ($isunknown(packets[packet_words - 1]) || packets[packet_words] !== '1)
      fail($sformatf("packets.hex does not hold %0d words", packet_words));
    if (packets[packet_words - 1][31:0] !== header(OP_COMMAND, {16'h0, CMD_ROUND_START}))
      fail("packets.hex does not end with ROUND_START");

    window_start = int'(RESET_WINDOW);
    for (int i = 0; i + 1 < packet_words; i++) begin
      if (packets[i][31:24] == OP_WRITE && packets[i][7:0] == REG_WINDOW)
        window_start = int'(packets[i + 1][19:0]);
    end

    samples[burst_words] = '1;
    $readmemh({CASE_DIR, "samples.hex"}, samples);
    if ($isunknown(samples[burst_words - 1]) || samples[burst_words] !== '1)
      fail($sformatf("samples.hex does not hold %0d words", burst_words));
  endtask

  // ==========================================================================
  // Sample burst
  // ==========================================================================

  bit burst_on   = 1'b0;
  int burst_sent = 0;

  always @(posedge clk_smp) begin
    #(DRIVE_SKEW);
    if (burst_on && burst_sent < burst_words) begin
      smp_valid = 1'b1;
      smp_data  = samples[burst_sent][95:0];
      burst_sent++;
    end else begin
      smp_valid = 1'b0;
      smp_data  = '0;
    end
  end

  // ==========================================================================
  // Packet output
  // ==========================================================================

  logic [31:0] out_words[$];
  logic [31:0] responses[$];
  logic [31:0] verdict = '0;
  int          cir_packets = 0;
  int          num_taps = 0;

  always @(posedge clk_core) begin
    if (rst_n === 1'b1 && pkt_out_valid === 1'b1 && pkt_out_ready === 1'b1) begin
      out_words.push_back(pkt_out_data);
      if (pkt_out_last === 1'b1) begin
        case (out_words[0][31:24])
          OP_READ_RSP: begin
            if (out_words.size() != 2) fail($sformatf("READ_RSP %08h of %0d words", out_words[0], out_words.size()));
            responses.push_back(out_words[1]);
          end
          OP_CIR: begin
            if (out_words[0][23:16] != 8'(cir_packets) || out_words.size() != 1 + 2 * num_taps)
              fail($sformatf("CIR packet %08h of %0d words, expected segment %0d", out_words[0], out_words.size(),
                             cir_packets));
            cir_packets++;
          end
          OP_VERDICT: begin
            verdict = out_words[0];
          end
          default: begin
            fail($sformatf("output packet %08h", out_words[0]));
          end
        endcase
        out_words.delete();
      end
    end
  end

  // ==========================================================================
  // Transmit port
  // ==========================================================================

  int tx_taken = 0;

  always @(posedge clk_core) begin
    if (rst_n === 1'b1 && tx_valid === 1'b1 && tx_ready === 1'b1) tx_taken++;
  end

  // ==========================================================================
  // Port procedures
  // ==========================================================================

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk_core);
    #(DRIVE_SKEW);
  endtask

  task automatic send_word(logic [31:0] data, logic last);
    int waited = 0;
    pkt_in_valid = 1'b1;
    pkt_in_data  = data;
    pkt_in_last  = last;
    do begin
      @(posedge clk_core);
      if (++waited > RESPONSE_LIMIT) fail("pkt_in_ready stays low");
    end while (pkt_in_ready !== 1'b1);
    #(DRIVE_SKEW);
    pkt_in_valid = 1'b0;
    pkt_in_last  = 1'b0;
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    int waited = 0;
    send_word(header(OP_READ, {16'h0, address}), 1'b1);
    while (responses.size() == 0) begin
      step();
      if (++waited > RESPONSE_LIMIT) fail($sformatf("no answer to the READ of 0x%02h", address));
    end
    value = responses.pop_front();
  endtask

  task automatic send_case_packets();
    for (int i = 0; i < packet_words; i++) send_word(packets[i][31:0], packets[i][32]);
  endtask

  // ==========================================================================
  // Scan enable pulses
  // ==========================================================================

  // Each pulse spans one clk_core edge, so armed is set and the test flag
  // never is. The pulse clears the secure set and holds every macro at its
  // edge, and the round goes on with a cleared key.
  int pulses = 0;

  task automatic pulse_train(int count);
    repeat (count) begin
      scan_en = 1'b1;
      step();
      scan_en = 1'b0;
      step();
      pulses++;
    end
  endtask

  // Train on the edges of one parity, then on the other
  task automatic pulse_both_parities(int count);
    pulse_train(count);
    step();
    pulse_train(count);
  endtask

  // ==========================================================================
  // Windows
  // ==========================================================================

  longint round_start_cycle = 0;

  function automatic string cycles_since_start(longint first);
    return $sformatf("cycles %0d to %0d after the round start", first - round_start_cycle,
                     core_cycle - round_start_cycle);
  endfunction

  task automatic read_filled(output logic [7:0] filled);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    filled = status[ST_FILLED +: 8];
  endtask

  // The DRBG fills the banks in the order 0 to 7 without a pause. Bank b is
  // therefore being written from the moment bank b-1 reads filled until
  // its own flag is set.
  task automatic fill_window(int bank);
    logic [7:0] filled;
    longint     first;
    int         polls = 0;

    do begin
      read_filled(filled);
      if (++polls > 1000) fail($sformatf("bank %0d never filled", bank - 1));
    end while (bank > 0 && !filled[bank - 1]);
    if (filled[bank]) fail($sformatf("bank %0d filled before its pulses (flags %02h)", bank, filled));

    step(FILL_LEAD);
    first = core_cycle;
    pulse_train(FILL_PULSES);
    read_filled(filled);
    if (filled[bank]) fail($sformatf("bank %0d filled inside its pulse window", bank));
    $display("[%0.3f ns] bank %0d fill: %0d pulses, %s", $realtime, bank, FILL_PULSES, cycles_since_start(first));
  endtask

  // tx_stream reads a word of its bank every second cycle while tx_ready is
  // high, four words ahead of the transfer. Trains on both parities meet
  // half of those reads.
  task automatic transmit_window(int bank);
    int     target = TX_PER_SEGMENT * (bank - 4) + TX_OFFSET;
    longint first;
    int     waited = 0;

    while (tx_taken < target) begin
      step();
      if (++waited > 4 * TX_PER_SEGMENT) fail($sformatf("transfer %0d not reached", target));
    end
    first = core_cycle;
    pulse_both_parities(TX_PULSES);
    if (tx_taken >= TX_PER_SEGMENT * (bank - 3) - 8) fail($sformatf("bank %0d streamed out inside its pulses", bank));
    $display("[%0.3f ns] bank %0d transmit read: transfers %0d to %0d, %s", $realtime, bank, target, tx_taken,
             cycles_since_start(first));
  endtask

  // corr_window fetches the next word of bank s two cycles after the strobe
  // of pulse 32g, which comes with the word that holds sample
  // S_s + 512g + NUM_TAPS - 1. The fetch follows the delivery of that word
  // by the FIFO's crossing and a few pipeline stages, so the pulses cover
  // the next 32 edges, on alternate parities from one group to the next.
  task automatic receive_window(int bank);
    longint first = 0;
    int     word;

    for (int group = RX_FIRST_GROUP; group < RX_FIRST_GROUP + RX_GROUPS; group++) begin
      word = (window_start + SEGMENT_SAMPLES * bank + 512 * group + num_taps - 1) / 8;
      if (burst_sent > word) fail($sformatf("bank %0d group %0d: word %0d already sent", bank, group, word));
      while (burst_sent < word) @(posedge clk_smp);
      @(posedge clk_core);
      #(DRIVE_SKEW);
      if (first == 0) first = core_cycle;
      if (group % 2 == 1) step();
      pulse_train(RX_PULSES);
    end
    $display("[%0.3f ns] bank %0d receive read: groups %0d to %0d, %s", $realtime, bank, RX_FIRST_GROUP,
             RX_FIRST_GROUP + RX_GROUPS - 1, cycles_since_start(first));
  endtask

  // ==========================================================================
  // Run secure_banks
  // ==========================================================================

  // A four-segment round with scan_mode high uses all eight banks. scan_en
  // pulses fall while each bank is being filled, then while tx_stream
  // reads each transmit bank and while the correlator reads each receive
  // bank. The watch checks the macro enables at every pulse. The key is
  // cleared by the first pulse, so the round runs to its verdict on
  // cleared polarity and only its framing is checked.
  task automatic test_secure_banks();
    logic [31:0] value;
    logic [7:0]  filled;
    int          waited = 0;

    load_case();

    // Reset at its minimum length, domain off
    #(RESET_MIN_NS);
    step();
    rst_n = 1'b1;
    step(8);
    reg_read(REG_ID, value);
    if (value[31:8] !== ID_PREFIX) fail($sformatf("ID reads %08h", value));
    num_taps = int'(value[7:0]);

    // Configuration and ROUND_START, which powers the domain up
    send_case_packets();
    do begin
      reg_read(REG_STATUS, value);
      if (++waited > 200) fail($sformatf("round did not start, STATUS %08h", value));
    end while (!(value[ST_DOMAIN_ON] && value[ST_BUSY]));
    round_start_cycle = core_cycle;
    if (value[ST_FILLED +: 8] != 8'h00) fail($sformatf("STATUS %08h at the round start", value));
    waited = 0;
    scan_mode = 1'b1;
    step(16);
    burst_on = 1'b1;

    // Fills, then the transmit stream
    for (int bank = 0; bank < 8; bank++) fill_window(bank);
    do begin
      read_filled(filled);
      if (++waited > 1000) fail($sformatf("banks not all filled, flags %02h", filled));
    end while (filled != 8'hFF);
    tx_ready = 1'b1;
    for (int bank = 4; bank < 8; bank++) transmit_window(bank);

    // Correlator reads
    for (int bank = 0; bank < 4; bank++) receive_window(bank);

    // End of the round
    waited = 0;
    while (verdict == '0 || tx_taken < tx_total) begin
      step(64);
      waited += 64;
      if (waited > 40000) fail($sformatf("round did not end: %0d CIR packets, %0d transfers", cir_packets, tx_taken));
    end
    if (verdict[31:16] !== {OP_VERDICT, 8'(segments)} || verdict[7:0] !== RS_OK || cir_packets != segments)
      fail($sformatf("verdict %08h after %0d CIR packets", verdict, cir_packets));
    step(8);
    if (tx_valid !== 1'b0 || tx_taken != tx_total) fail($sformatf("%0d transfers taken, expected %0d", tx_taken, tx_total));
    reg_read(REG_STATUS, value);
    if (value[ST_BUSY] || value[ST_TX_PENDING] || value[11:8] != RS_OK[3:0])
      fail($sformatf("STATUS %08h after the round", value));
    if (scan_out !== 8'h00) fail($sformatf("scan_out %02h without a test entry", scan_out));
    scan_mode = 1'b0;
    step(4);
    $display("[%0.3f ns] secure_banks: %0d pulses, round ended with verdict %08h", $realtime, pulses, verdict);
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (test_name != "secure_banks") fail($sformatf("unknown test '%s'", test_name));
    test_secure_banks();
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
