--- a/design.json
+++ b/design.json
@@ -57,14 +57,14 @@
     "plusargs": [
       "+test=workload",
       "+test=four_seg",
-      "+test=back_to_back",
-      "+test=power_cycle",
+      "+test=back_to_back,key_alias",
+      "+test=power_cycle,key_clear",
       "+test=reset_core",
       "+test=reset_sw",
       "+test=reset_cross",
       "+test=rx_errors",
       "+test=abort_overflow",
-      "+test=tx_rules",
+      "+test=tx_rules,key_refused",
       "+test=off_sequence,scan_entry",
       "+test=attack"
     ]
