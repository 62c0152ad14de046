diff -ru a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv	2026-12-24 21:21:02.424617160 +0000
+++ b/rtl/cfg_regs.sv	2026-12-24 21:21:02.819510216 +0000
@@ -327,7 +327,7 @@
       ADDR_THRESHOLDS: read_data = cfg_thresholds;
       ADDR_TIMEOUT:    read_data = {8'h00, cfg_timeout};
       ADDR_STATUS:     read_data = status_word;
-      ADDR_ID:         read_data = {8'h53, 8'h54, 8'h03, ID_TAPS};
+      ADDR_ID:         read_data = {8'h53, 8'h54, 8'h04, ID_TAPS};
       ADDR_RX_WORDS:   read_data = {8'h00, rx_words};
       ADDR_RX_STALLS:  read_data = {8'h00, rx_stalls};
       default:         read_data = '0;
diff -ru a/rtl/pwr_seq.sv b/rtl/pwr_seq.sv
--- a/rtl/pwr_seq.sv	2026-12-24 21:21:02.424394934 +0000
+++ b/rtl/pwr_seq.sv	2026-12-24 21:21:02.818615238 +0000
@@ -236,8 +236,16 @@
   // request power-off or reset the switched chains. The switched reset is an
   // AND-OR rather than a multiplexer, so that a change of scan_mode cannot
   // glitch it.
+  //
+  // The clamps open in test mode only while pwr_good is high, and close at
+  // once on a loss of pwr_good in either mode, so that they never pass the
+  // floating outputs of an unpowered domain. In functional operation
+  // pwr_good is high whenever iso_n_q is, so the enable follows iso_n_q.
+  // The form keeps pwr_good & iso_n_q, the consensus term of the
+  // multiplexer form, so that a change of scan_mode with both high cannot
+  // glitch the enable.
   assign pwr_off_req = off_req_q & ~scan_mode;
-  assign iso_n       = iso_n_q | scan_mode;
+  assign iso_n       = pwr_good & (iso_n_q | scan_mode);
   assign clk_core_en = core_en_q | scan_mode;
   assign clk_smp_en  = smp_en_sync | scan_mode;
   assign sw_rst_n    = rst_n & (sw_rst_n_q | scan_mode);
