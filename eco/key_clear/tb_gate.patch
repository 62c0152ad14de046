--- a/tb/gate/domain_off_tb.sv
+++ b/tb/gate/domain_off_tb.sv
@@ -266,7 +266,7 @@
     checking = 1'b1;
     read_register(REG_ID, value);
     num_taps = value[7:0];
-    if (value[31:8] !== 24'h535401) begin
+    if (value[31:8] !== 24'h535402) begin
       $error("ID reads %h", value);
     end
     serve_while_off(OFF_CYCLES / 4);
--- a/tb/gate/power_cycle_tb.sv
+++ b/tb/gate/power_cycle_tb.sv
@@ -412,7 +412,7 @@
     // Domain off from reset
     read_register(REG_ID, value);
     num_taps = value[7:0];
-    if (value[31:8] !== 24'h535401) begin
+    if (value[31:8] !== 24'h535402) begin
       $fatal(1, "POWER CYCLE FAIL: ID reads %h", value);
     end
     load_case("one_seg", num_taps);
--- a/tb/gate/reset_tb.sv
+++ b/tb/gate/reset_tb.sv
@@ -162,7 +162,7 @@
     // One register access once the port is ready
     repeat (8) @(negedge clk_core);
     read_register(REG_ID, value);
-    if (value[31:8] !== 24'h535401) begin
+    if (value[31:8] !== 24'h535402) begin
       $error("ID reads %h after the reset", value);
     end
     while (checked_points < 2 * CHECK_CYCLES) @(negedge clk_core);
