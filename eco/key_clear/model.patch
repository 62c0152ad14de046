--- a/model/sts_model.py
+++ b/model/sts_model.py
@@ -26,6 +26,7 @@
 MAGNITUDE_BITS   = 20
 
 RESET_THRESHOLDS = 0x03101840
+REVISION         = 0x02
 
 OP_WRITE         = 0x01
 OP_COMMAND       = 0x02
@@ -33,9 +34,12 @@
 OP_VERDICT       = 0x82
 
 CMD_ROUND_START  = 0x01
+CMD_POWER_DOWN   = 0x03
 
 REG_KEY0         = 0x00
+REG_KEY3         = 0x03
 REG_CTR0         = 0x04
+REG_CTR3         = 0x07
 REG_SEGMENTS     = 0x08
 REG_WINDOW       = 0x09
 REG_THRESHOLDS   = 0x0A
@@ -277,6 +281,42 @@
     return framed(words)
 
 
+# ---- Registers ---------------------------------------------------------------
+
+def id_word(taps):
+    return (0x53 << 24) | (0x54 << 16) | (REVISION << 8) | taps
+
+
+class Registers:
+    """KEY and CTR words as the MAC leaves them between rounds."""
+
+    def __init__(self):
+        self.key_words = [0] * 4
+        self.counter_words = [0] * 4
+
+    def write(self, address, value):
+        if REG_KEY0 <= address <= REG_KEY3:
+            self.key_words[address - REG_KEY0] = value & MASK32
+        elif REG_CTR0 <= address <= REG_CTR3:
+            self.counter_words[address - REG_CTR0] = value & MASK32
+
+    def power_down(self, round_busy=False, start_pending=False, tx_pending=False):
+        """Returns whether POWER_DOWN is accepted. An accepted one clears the
+        key whether the domain is on, off or in its off sequence."""
+        if round_busy or start_pending or tx_pending:
+            return False
+        self.key_words = [0] * 4
+        return True
+
+    @property
+    def key(self):
+        return sum(word << (96 - 32 * n) for n, word in enumerate(self.key_words))
+
+    @property
+    def counter(self):
+        return sum(word << (96 - 32 * n) for n, word in enumerate(self.counter_words))
+
+
 # ---- Round -------------------------------------------------------------------
 
 def round_banks(key, counter):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -47,7 +47,7 @@
 class Case:
     def __init__(self, name, seed, window, channels, amplitude, noise_sigma,
                  expected_flags, counter=None, attack_seed=0, delay=BURST_DELAY,
-                 thresholds=sts_model.RESET_THRESHOLDS):
+                 thresholds=sts_model.RESET_THRESHOLDS, key=None):
         self.name = name
         self.seed = seed
         self.window = window
@@ -60,7 +60,8 @@
         self.thresholds = thresholds
 
         rng = random.Random(seed)
-        self.key = rng.getrandbits(128)
+        drawn = rng.getrandbits(128)
+        self.key = drawn if key is None else key
         drawn = rng.getrandbits(128)
         self.counter = drawn if counter is None else counter
 
@@ -103,6 +104,22 @@
          [Segment(10, URBAN), Segment(9, INDOOR), Segment(8, URBAN)],
          24, 2.0, 0,
          counter=0x00000007_FFFFFFFF_FFFFFFFF_FFFFFF80),
+
+    # Rounds after an accepted POWER_DOWN, which clears the key. key3_only has
+    # the key left when the MAC then writes KEY3 alone. The windows take the
+    # alignment shifts 4 and 6, which the cases above leave out.
+    Case("zero_key", 0x5201, 6404,
+         [Segment(6, URBAN)],
+         24, 2.0, 0,
+         key=0),
+    Case("zero_key_b", 0x5202, 6406,
+         [Segment(9, INDOOR)],
+         26, 2.5, 0,
+         key=0),
+    Case("key3_only", 0x5203, 6411,
+         [Segment(7, URBAN)],
+         24, 2.0, 0,
+         key=0x00000000_00000000_00000000_6A09E667),
 ]
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -16,6 +16,9 @@
 FIPS_PLAINTEXT  = "00112233445566778899aabbccddeeff"
 FIPS_CIPHERTEXT = "69c4e0d86a7b0430d8cdb78070b4c55a"
 
+# AES-128 of a zero block under the zero key
+ZERO_CIPHERTEXT = "66e94bd4ef8a2c3b884cfa59ca342b2e"
+
 
 def hand_cir(energies):
     """CIR with Q = 0, so that every tap magnitude equals its I value."""
@@ -198,6 +201,62 @@
         self.assertEqual(words[-1], (0x00040000, True))
 
 
+class RegisterTest(unittest.TestCase):
+
+    KEY = 0x2B7E1516_28AED2A6_ABF71588_09CF4F3C
+    COUNTER = 0x00000001_00000002_00000003_00000004
+
+    def written(self):
+        registers = sts_model.Registers()
+        for n in range(4):
+            registers.write(sts_model.REG_KEY0 + n, self.KEY >> (96 - 32 * n))
+            registers.write(sts_model.REG_CTR0 + n, self.COUNTER >> (96 - 32 * n))
+        return registers
+
+    def test_id_word(self):
+        self.assertEqual(sts_model.id_word(48), 0x53540230)
+        self.assertEqual(sts_model.id_word(72), 0x53540248)
+
+    def test_power_down_clears_key(self):
+        registers = self.written()
+        self.assertEqual(registers.key, self.KEY)
+        self.assertTrue(registers.power_down())
+        self.assertEqual(registers.key, 0)
+        self.assertEqual(registers.counter, self.COUNTER)
+
+        # Again with the domain already off
+        registers.write(sts_model.REG_KEY0, 0x12345678)
+        self.assertTrue(registers.power_down())
+        self.assertEqual(registers.key, 0)
+
+    def test_refused_power_down_keeps_key(self):
+        for reason in ("round_busy", "start_pending", "tx_pending"):
+            registers = self.written()
+            self.assertFalse(registers.power_down(**{reason: True}))
+            self.assertEqual(registers.key, self.KEY)
+
+    def test_data_word_on_key3_address(self):
+        # POWER_DOWN's code equals ADDR_KEY3, behind a CTR3 write
+        registers = self.written()
+        registers.write(sts_model.REG_CTR3, 0xC3A55A3C)
+        self.assertEqual(sts_model.CMD_POWER_DOWN, sts_model.REG_KEY3)
+        self.assertTrue(registers.power_down())
+        self.assertEqual(registers.key, 0)
+        self.assertEqual(registers.counter & sts_model.MASK32, 0xC3A55A3C)
+
+    def test_key3_alone_after_clear(self):
+        registers = self.written()
+        registers.power_down()
+        registers.write(sts_model.REG_KEY3, 0x6A09E667)
+        self.assertEqual(registers.key, 0x6A09E667)
+
+    def test_zero_key_round(self):
+        blocks = sts_model.drbg_blocks(0, 0)
+        self.assertEqual(blocks[0], int(ZERO_CIPHERTEXT, 16))
+        banks = sts_model.bank_contents(blocks)
+        self.assertEqual(banks[0][0], 0xCA342B2E)
+
+
 class GeneratorTest(unittest.TestCase):
 
     def test_cir_overflow_detected(self):
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -52,6 +52,9 @@
 attack         2         6407    10, 10            0         0x5       33,705
 spread         2         6401    4, 10             6         0x3       33,705
 three_seg      3         6400    10, 9, 8          2         0x0       50,216
+zero_key       1         6404    6                 0         0x0       17,193
+zero_key_b     1         6406    9                 0         0x0       17,193
+key3_only      1         6411    7                 0         0x0       17,194
 =============  ========  ======  ================  ========  ========  ============
 
 The one_seg round is the workload. one_seg_b uses another key and counter so
@@ -61,8 +64,16 @@
 spread threshold exactly, so it is not flagged. The counter of three_seg
 carries through CTR2 and CTR1 into CTR0 at block 128, the first block of bank
 2. Its first paths fall from segment to segment, so the largest first path is
-not the last one compared. The window starts differ modulo 8 and cover six of
-the eight alignment shifts, all but 4 and 6.
+not the last one compared. The window starts differ modulo 8 and cover all
+eight alignment shifts.
+
+The last three cases are rounds of revision 0x02 after an accepted
+POWER_DOWN, which clears the key. zero_key and zero_key_b use the zero key,
+and key3_only uses the key 0x6A09E667 that the MAC leaves by writing KEY3
+alone after the clear. Their packets still write all four KEY words, which
+the testbench skips where a round must show the cleared key. These three are
+written by ``make eco-sources`` into the revision's copy of the sources and
+are not committed.
 
 3. Signal
 ---------
