--- a/design.json	2026-12-24 21:45:33.320759661 +0000
+++ b/design.json	2026-12-24 21:51:37.397615527 +0000
@@ -66,7 +66,7 @@
       "+test=rx_errors",
       "+test=abort_overflow",
       "+test=tx_rules,key_refused",
-      "+test=off_sequence,scan_entry,smp_stop",
+      "+test=off_sequence,scan_entry,smp_stop,clamp_hold",
       "+test=attack,secure_exit"
     ]
   },
