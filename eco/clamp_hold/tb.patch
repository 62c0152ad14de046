--- a/tb/sts_tb_pkg.sv	2026-12-24 21:45:33.321107473 +0000
+++ b/tb/sts_tb_pkg.sv	2026-12-24 21:45:33.333573497 +0000
@@ -48,7 +48,7 @@
   localparam logic [31:0] RESET_WINDOW     = 32'h0000_2000;
   localparam logic [31:0] RESET_THRESHOLDS = 32'h0310_1840;
   localparam logic [31:0] RESET_TIMEOUT    = 32'h0020_0000;
-  localparam logic [23:0] ID_PREFIX        = 24'h53_54_03;
+  localparam logic [23:0] ID_PREFIX        = 24'h53_54_04;
 
   // Key written where an accepted POWER_DOWN must clear it (FIPS-197 example)
   localparam logic [127:0] STALE_KEY = 128'h2B7E1516_28AED2A6_ABF71588_09CF4F3C;
--- a/tb/sts_tb.sv	2026-12-24 21:45:33.320943085 +0000
+++ b/tb/sts_tb.sv	2026-12-24 21:58:01.470780400 +0000
@@ -182,6 +182,11 @@
 
   always @(scan_en_change) scan_en = scan_en_request;
 
+  logic [7:0] scan_in_request = '0;
+  event       scan_in_change;
+
+  always @(scan_in_change) scan_in = scan_in_request;
+
   // A shift moves the chains through the output registers, so the packet
   // port carries no packet from a test entry until scan_mode falls or a
   // reset ends the session.
@@ -277,6 +282,7 @@
     // Clamps and power handshake
     if ((pwr_off_req === 1'b1 || in_reset) && scan_mode !== 1'b1 && {tx_valid, tx_data} !== '0)
       fail($sformatf("transmit port %b %04h not clamped while the domain is off", tx_valid, tx_data));
+    if (pwr_good === 1'b0 && tx_data !== '0) fail($sformatf("tx_data %04h while pwr_good is low", tx_data));
     if (pwr_good === 1'b0 && tx_valid === 1'b1) fail("tx_valid high while pwr_good is low");
     if (domain_on && pwr_off_req === 1'b1)      fail("pwr_off_req high while the domain is on");
     if (off_req_before === 1'b1 && pwr_off_req === 1'b0) off_req_fall_ns = $realtime;
@@ -2095,7 +2101,7 @@
     task test_key_clear();
       out_ready_percent = 90;
       tx_ready_percent  = 80;
-      check_reg(REG_ID, 32'h5354_0300 | 32'(num_taps));
+      check_reg(REG_ID, 32'h5354_0400 | 32'(num_taps));
 
       // Domain on
       case_round("one_seg");
@@ -2708,6 +2714,137 @@
       case_round("zero_key", 1'b1, 4'h0);
     endtask
 
+    // ----------------------------------------------------------------------
+    // Run clamp_hold
+    // ----------------------------------------------------------------------
+
+    task set_scan_in(logic [7:0] value);
+      scan_in_request = value;
+      -> scan_in_change;
+    endtask
+
+    // Shift edges of clk_core that give each clock more edges than the
+    // longest chain, 972 flops in the release 1.4 layout
+    function automatic int load_edges();
+      int edges = 1100;
+      if (smp_period_ns > core_period_ns) edges = int'($ceil(real'(edges) * smp_period_ns / core_period_ns));
+      return edges;
+    endfunction
+
+    // The clamps follow pwr_good in test mode. In the RTL the switched domain
+    // keeps running while pwr_good is low, so a sample burst pulses the
+    // switched output st_rx_take, and RX_WORDS counts it only if its clamp
+    // opens. pwr_good changes in test mode only with scan_en high, and at
+    // least two shift edges of each clock pass before the next capture.
+    task test_clamp_hold();
+      logic [31:0] words_before, words, status;
+      int          off_cycles;
+      int          waited = 0;
+      int          edges = load_edges();
+
+      in_gap_percent    = 0;
+      out_ready_percent = 100;
+      tx_ready_percent  = 100;
+      short_round(1000);
+      discard_tx();
+
+      // scan_mode rises with the domain off and pwr_good low
+      power_manual = 1'b1;
+      timed_power_down(off_cycles);
+      step(4);
+      set_power_good(1'b0);
+      step(6);
+      reg_read(REG_RX_WORDS, words_before);
+      set_scan_mode(1'b1);
+      step(4);
+      if (pwr_off_req !== 1'b0) fail("pwr_off_req high in scan mode");
+      start_burst(64, 0, 1'b1);
+      step(80);
+      stop_burst();
+      step(40);
+      reg_read(REG_RX_WORDS, words);
+      if (words !== words_before)
+        fail($sformatf("RX_WORDS went from %0d to %0d in a burst with pwr_good low, so the status clamps opened",
+                       words_before, words));
+      read_status(status);
+      if (status !== {20'h0, RS_SHORT_BURST[3:0], 8'h00})
+        fail($sformatf("STATUS %08h in scan mode with pwr_good low", status));
+      set_scan_mode(1'b0);
+      step(4);
+      if (pwr_off_req !== 1'b1) fail("pwr_off_req low after scan mode ended with the domain off");
+
+      // Power-up in test mode. The first capture after it clears the secure
+      // set, and chains 1 to 7 hold random flops until zeros have passed
+      // through them.
+      prepare_test_mode();
+      set_scan_mode(1'b1);
+      step();
+      set_scan_en(1'b1);
+      step(4);
+      set_power_good(1'b1);
+      step(3);
+      set_scan_en(1'b0);
+      step();
+      set_scan_en(1'b1);
+      step(edges);
+      repeat (64) begin
+        step();
+        if (scan_out !== 8'h00)
+          fail($sformatf("scan_out %02h after %0d shift edges of zeros after the power-up", scan_out, edges));
+      end
+      power_manual = 1'b0;
+      leave_test_mode();
+      wait_power_off();
+
+      // Exit with pwr_good low after chain 0 was loaded with ones, iso_n_q
+      // among them
+      short_round(1000);
+      discard_tx();
+      prepare_test_mode();
+      set_scan_mode(1'b1);
+      step();
+      set_scan_en(1'b1);
+      step(2);
+      set_scan_in(8'h01);
+      step(edges);
+      power_manual = 1'b1;
+      set_power_good(1'b0);
+      step(3);
+      leave_test_mode();
+      set_scan_in(8'h00);
+      power_manual = 1'b0;
+
+      // Loss of pwr_good with the domain on and a transfer offered. rst_n
+      // then restarts the sequencer.
+      load_case("one_seg");
+      send_case_config();
+      tx_ready_percent = 0;
+      step(2);
+      start_round();
+      while (tx_valid !== 1'b1) begin
+        step();
+        if (++waited > 20000) fail("transmit stream did not start");
+      end
+      tx_drop_allowed = 1'b1;
+      power_manual    = 1'b1;
+      set_power_good(1'b0);
+      step(4);
+      set_scan_mode(1'b1);
+      step(4);
+      read_status(status);
+      if (status[ST_BUSY] || status[ST_TX_PENDING] || status[ST_FILLED +: 8] != 8'h0)
+        fail($sformatf("STATUS %08h after scan_mode rose with pwr_good low", status));
+      set_scan_mode(1'b0);
+      step(2);
+      pulse_reset(real'($urandom_range(7000)) / 1000.0);
+      check_reset_values();
+      tx_drop_allowed  = 1'b0;
+      tx_ready_percent = 100;
+      power_manual     = 1'b0;
+      short_round(1000);
+      discard_tx();
+    endtask
+
   endclass
 
   // ==========================================================================
@@ -2762,6 +2899,7 @@
         "scan_en_alone":  bench.test_scan_en_alone();
         "scan_flush":     bench.test_scan_flush();
         "secure_fill":    bench.test_secure_fill();
+        "clamp_hold":     bench.test_clamp_hold();
         default:          fail("unknown test");
       endcase
     end
