--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -161,6 +161,11 @@
   assign start_request      = do_command & (req_addr == CMD_ROUND_START);
   assign power_down_request = do_command & (req_addr == CMD_POWER_DOWN);
 
+  // Every accepted POWER_DOWN clears the session key, in any domain state
+  logic key_clear;
+
+  assign key_clear = power_down_request;
+
   // --------------------------------------------------------------------------
   // Configuration registers
   // --------------------------------------------------------------------------
@@ -169,7 +174,7 @@
 
   cg_icg u_cg_config (
     .clk         (clk),
-    .enable      (do_write),
+    .enable      (do_write | key_clear),
     .test_enable (scan_en),
     .gclk        (config_clk)
   );
@@ -177,9 +182,12 @@
   // Reset gates the check, which lint counts as a synchronous use of rst_n.
   /* verilator lint_off SYNCASYNCNET */
 
-  // Only a taken write to a configuration address opens the gate
+  // Only a taken write to a configuration address or an accepted
+  // POWER_DOWN opens the gate
   assert property (@(posedge clk) !rst_n || !do_write
                    || (req_valid && req_ready && req_write && req_addr <= ADDR_TIMEOUT));
+  assert property (@(posedge clk) !rst_n || !key_clear
+                   || (req_valid && req_ready && req_command && req_addr == CMD_POWER_DOWN));
   /* verilator lint_on SYNCASYNCNET */
 
   always_ff @(posedge config_clk or negedge rst_n) begin
@@ -206,6 +214,12 @@
         ADDR_TIMEOUT:    cfg_timeout         <= req_data[23:0];
         default:         ;
       endcase
+
+      // POWER_DOWN's code arrives on the address as 0x03, which is KEY3, so
+      // the clear must win over the KEY3 load that the open gate allows.
+      if (key_clear) begin
+        cfg_key <= '0;
+      end
     end
   end
 
@@ -298,7 +312,7 @@
       ADDR_THRESHOLDS: read_data = cfg_thresholds;
       ADDR_TIMEOUT:    read_data = {8'h00, cfg_timeout};
       ADDR_STATUS:     read_data = status_word;
-      ADDR_ID:         read_data = {8'h53, 8'h54, 8'h01, ID_TAPS};
+      ADDR_ID:         read_data = {8'h53, 8'h54, 8'h02, ID_TAPS};
       ADDR_RX_WORDS:   read_data = {8'h00, rx_words};
       ADDR_RX_STALLS:  read_data = {8'h00, rx_stalls};
       default:         read_data = '0;
