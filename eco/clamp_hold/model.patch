--- a/model/sts_model.py	2026-12-24 21:42:39.932678381 +0000
+++ b/model/sts_model.py	2026-12-24 21:42:39.943308422 +0000
@@ -26,7 +26,7 @@
 MAGNITUDE_BITS   = 20
 
 RESET_THRESHOLDS = 0x03101840
-REVISION         = 0x03
+REVISION         = 0x04
 
 OP_WRITE         = 0x01
 OP_COMMAND       = 0x02
--- a/model/test_model.py	2026-12-24 21:42:39.932863578 +0000
+++ b/model/test_model.py	2026-12-24 21:42:39.948762719 +0000
@@ -214,8 +214,8 @@
         return registers
 
     def test_id_word(self):
-        self.assertEqual(sts_model.id_word(48), 0x53540330)
-        self.assertEqual(sts_model.id_word(72), 0x53540348)
+        self.assertEqual(sts_model.id_word(48), 0x53540430)
+        self.assertEqual(sts_model.id_word(72), 0x53540448)
 
     def test_power_down_clears_key(self):
         registers = self.written()
