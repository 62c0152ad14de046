--- a/tb/sts_tb_pkg.sv
+++ b/tb/sts_tb_pkg.sv
@@ -32,6 +32,7 @@
   // --------------------------------------------------------------------------
 
   localparam logic [7:0] REG_KEY0       = 8'h00;
+  localparam logic [7:0] REG_KEY3       = 8'h03;
   localparam logic [7:0] REG_CTR0       = 8'h04;
   localparam logic [7:0] REG_CTR3       = 8'h07;
   localparam logic [7:0] REG_SEGMENTS   = 8'h08;
@@ -47,7 +48,10 @@
   localparam logic [31:0] RESET_WINDOW     = 32'h0000_2000;
   localparam logic [31:0] RESET_THRESHOLDS = 32'h0310_1840;
   localparam logic [31:0] RESET_TIMEOUT    = 32'h0020_0000;
-  localparam logic [23:0] ID_PREFIX        = 24'h53_54_01;
+  localparam logic [23:0] ID_PREFIX        = 24'h53_54_02;
+
+  // Key written where an accepted POWER_DOWN must clear it (FIPS-197 example)
+  localparam logic [127:0] STALE_KEY = 128'h2B7E1516_28AED2A6_ABF71588_09CF4F3C;
 
   // STATUS fields
   localparam int ST_DOMAIN_ON  = 0;
--- a/tb/sts_tb.sv
+++ b/tb/sts_tb.sv
@@ -389,8 +389,10 @@
   logic [31:0] case_timeout      = RESET_TIMEOUT;
   logic [31:0] case_counter0     = '0;
 
+  // The bench runs from the project's root, and the cases of this revision
+  // are written into its patched copy of the sources
   function automatic string case_file(string name, string file);
-    return {"tests/cases/", name, "/", file};
+    return {"build/eco/key_clear/src/tests/cases/", name, "/", file};
   endfunction
 
   // ==========================================================================
@@ -694,9 +696,15 @@
     // Rounds
     // ----------------------------------------------------------------------
 
-    task send_case_config();
+    // Bit n of key_words selects the WRITE of KEYn
+    task send_case_config(logic [3:0] key_words = 4'hF);
       logic [31:0] words[$];
       for (int i = 0; i + 1 < case_packet_words; i++) begin
+        if (words.size() == 0 && case_packets[i][31:24] == OP_WRITE && case_packets[i][7:0] <= REG_KEY3 &&
+            !key_words[case_packets[i][1:0]]) begin
+          i++;
+          continue;
+        end
         words.push_back(case_packets[i][31:0]);
         if (case_packets[i][32]) begin
           send_packet(words);
@@ -876,10 +884,10 @@
     endtask
 
     // Clean round of a case, checked word by word against the model
-    task case_round(string name, bit wait_tx = 1'b1);
+    task case_round(string name, bit wait_tx = 1'b1, logic [3:0] key_words = 4'hF);
       bit banks_free;
       load_case(name);
-      send_case_config();
+      send_case_config(key_words);
       expect_case_output();
       banks_free = tx_expect.size() == 0 && tx_valid !== 1'b1;
       expect_case_tx();
@@ -1853,11 +1861,13 @@
       discard_tx();
 
       // ROUND_START at each step of the off sequence, pwr_good still high. The
-      // last steps fall after pwr_off_req has risen.
+      // last steps fall after pwr_off_req has risen. POWER_DOWN clears the key
+      // written before it, so the rounds run with the zero key.
       for (int k = 0; k < 16; k++) begin
         power_manual = 1'b1;
-        load_case(k == 0 ? "one_seg_b" : "one_seg");
-        send_case_config();
+        load_case(k == 0 ? "zero_key" : "zero_key_b");
+        send_case_config(4'h0);
+        write_key(STALE_KEY);
         command(CMD_POWER_DOWN);
         down_ns   = $realtime;
         domain_on = 1'b0;
@@ -2054,6 +2064,151 @@
     endtask
 
     // ----------------------------------------------------------------------
+    // Run key_clear
+    // ----------------------------------------------------------------------
+
+    task write_key(logic [127:0] key);
+      for (int n = 0; n < 4; n++) reg_write(REG_KEY0 + 8'(n), key[127 - 32 * n -: 32]);
+    endtask
+
+    // The key is write-only, so each clear shows only in the sequence of the
+    // next round, which writes no KEY word
+    task test_key_clear();
+      out_ready_percent = 90;
+      tx_ready_percent  = 80;
+      check_reg(REG_ID, 32'h5354_0200 | 32'(num_taps));
+
+      // Domain on
+      case_round("one_seg");
+      power_down();
+      wait_power_off();
+      case_round("zero_key", 1'b1, 4'h0);
+
+      // Domain off
+      power_down();
+      wait_power_off();
+      write_key(STALE_KEY);
+      command(CMD_POWER_DOWN);
+      expect_no_response();
+      case_round("zero_key_b", 1'b1, 4'h0);
+
+      // Off sequence, pwr_good held high
+      power_manual = 1'b1;
+      power_down();
+      write_key(STALE_KEY);
+      command(CMD_POWER_DOWN);
+      expect_no_response();
+      if (pwr_off_req !== 1'b1 || pwr_good !== 1'b1) fail("bench: second POWER_DOWN outside the off sequence");
+      power_manual = 1'b0;
+      case_round("zero_key", 1'b1, 4'h0);
+
+      // Key of the next round written during a round, then lost
+      load_case("one_seg");
+      send_case_config();
+      expect_case_output();
+      expect_case_tx();
+      start_round();
+      start_burst_later(case_delay, case_words);
+      write_key(STALE_KEY);
+      wait_round_output(round_limit(case_words));
+      check_round_end(RS_OK);
+      wait_burst_done(1000);
+      check_rx_counts(case_words);
+      wait_tx_done();
+      power_down();
+      wait_power_off();
+      case_round("zero_key_b", 1'b1, 4'h0);
+    endtask
+
+    // ----------------------------------------------------------------------
+    // Run key_alias
+    // ----------------------------------------------------------------------
+
+    // POWER_DOWN's code 0x03 arrives on the request address, which is KEY3's,
+    // and opens the configuration gate with the last data word still held.
+    // Each POWER_DOWN below follows a WRITE with no gap, so that word is
+    // non-zero.
+    task test_key_alias();
+      in_gap_percent    = 0;
+      out_ready_percent = 100;
+      tx_ready_percent  = 100;
+
+      // Behind a CTR3 write
+      case_round("one_seg");
+      reg_write(REG_CTR3, 32'hC3A5_5A3C);
+      power_down();
+      wait_power_off();
+      case_round("zero_key", 1'b1, 4'h0);
+
+      // Behind a KEY3 write, then KEY3 alone
+      write_key(STALE_KEY);
+      power_down();
+      wait_power_off();
+      case_round("key3_only", 1'b1, 4'b1000);
+    endtask
+
+    // ----------------------------------------------------------------------
+    // Run key_refused
+    // ----------------------------------------------------------------------
+
+    task test_key_refused();
+      logic [31:0] status;
+
+      out_ready_percent = 90;
+      tx_ready_percent  = 0;
+
+      // Round running, then transmit sequence pending
+      load_case("one_seg");
+      send_case_config();
+      expect_case_output();
+      expect_case_tx();
+      start_round();
+      start_burst_later(case_delay, case_words);
+      command(CMD_POWER_DOWN);
+      expect_error(OP_COMMAND, ERR_REFUSED);
+      wait_round_output(round_limit(case_words));
+      check_round_end(RS_OK);
+      wait_burst_done(1000);
+      read_status(status);
+      if (!status[ST_TX_PENDING]) fail($sformatf("bench: STATUS %08h, no transmit sequence pending", status));
+      command(CMD_POWER_DOWN);
+      expect_error(OP_COMMAND, ERR_REFUSED);
+      tx_ready_percent = 70;
+      wait_tx_done();
+      case_round("one_seg", 1'b1, 4'h0);
+
+      // Round start pending
+      power_down();
+      wait_power_off();
+      load_case("one_seg_b");
+      send_case_config();
+      expect_case_output();
+      expect_case_tx();
+      round_words      = 0;
+      tx_offer_ns      = 0;
+      round_powered_up = 1'b1;
+      command(CMD_ROUND_START);
+      read_status(status);
+      if (!status[ST_PENDING] || status[ST_DOMAIN_ON])
+        fail($sformatf("bench: STATUS %08h, no round start pending", status));
+      command(CMD_POWER_DOWN);
+      expect_error(OP_COMMAND, ERR_REFUSED);
+      wait_domain_on();
+      round_start_ns = domain_on_ns;
+      start_burst_later(case_delay, case_words);
+      wait_round_output(round_limit(case_words));
+      check_round_end(RS_OK);
+      wait_burst_done(1000);
+      check_rx_counts(case_words);
+      wait_tx_done();
+
+      // The next accepted POWER_DOWN clears it
+      power_down();
+      wait_power_off();
+      case_round("zero_key", 1'b1, 4'h0);
+    endtask
+
+    // ----------------------------------------------------------------------
     // Run attack
     // ----------------------------------------------------------------------
 
@@ -2163,6 +2318,9 @@
         "off_sequence":   bench.test_off_sequence();
         "scan_entry":     bench.test_scan_entry();
         "attack":         bench.test_attack();
+        "key_clear":      bench.test_key_clear();
+        "key_alias":      bench.test_key_alias();
+        "key_refused":    bench.test_key_refused();
         default:          fail("unknown test");
       endcase
     end
