--- a/model/frames.py
+++ b/model/frames.py
@@ -26,6 +26,8 @@
 SPE_BYTES = SPE_ROWS * SPE_COLUMNS
 ROW_BITS = 86 * 8
 C2_DS3 = 0x04
+# Equipped, non-specific, which matches any expected label
+C2_EQUIPPED = 0x01
 ROW_I, ROW_C, ROW_S, ROW_R, ROW_O = range(5)
 
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -296,6 +296,21 @@
     return case
 
 
+def case_c2_equipped():
+    case = short_case("c2_equipped", "C2 0x01 (equipped, non-specific) taken as a match", 28,
+                      [2, 8, 10, 12, 15, 18, 20, 23, 25, 27])
+    case.poh[0] = lambda k: {"c2": 0x01} if 2 <= k <= 11 or k >= 22 else {"c2": 0x00} if 12 <= k <= 16 else {}
+    case.poh[1] = lambda k: {"c2": 0x00} if 2 <= k <= 6 else {"c2": 0x01} if k >= 7 else {}
+    case.poh[2] = lambda k: {"c2": 0x01 if k % 2 else 0x00} if k >= 2 else {}
+    case.notes.append("STS-1 #1: C2 0x01 in SPEs 2 to 11, ten SPEs, so PLM is never set. Then 0x00 (unequipped) in "
+                      "SPEs 12 to 16 sets PLM, 0x04 in SPEs 17 to 21 clears it, and 0x01 from SPE 22 to the end "
+                      "keeps it clear.")
+    case.notes.append("STS-1 #2: C2 0x00 in SPEs 2 to 6 sets PLM, and 0x01 from SPE 7 on clears it five SPEs later.")
+    case.notes.append("STS-1 #3: C2 0x00 and 0x01 in turn from SPE 2 on, so no five SPEs in a row mismatch and PLM "
+                      "is never set.")
+    return case
+
+
 def case_j1():
     case = short_case("j1", "J1 moves and loss of multiframe", 7, [2, 3, 4, 5, 6], loose=(0, 3, 6, 9, 12))
     case.injections.append(lambda tx, bus: bus.cut.update({(0, 3): 400}))
@@ -310,7 +325,7 @@
 
 
 CASES = [case_clean, case_ds3_fbit, case_ds3_lof, case_parity, case_febe, case_rdi, case_ais, case_ais_clear,
-         case_ds2_fbit, case_b3, case_c2, case_j1, case_ds3_hunt, case_ds3_ones, case_feac]
+         case_ds2_fbit, case_b3, case_c2, case_c2_equipped, case_j1, case_ds3_hunt, case_ds3_ones, case_feac]
 
 
 # Expected results
--- a/model/receive.py
+++ b/model/receive.py
@@ -4,9 +4,9 @@
 from operator import xor
 
 from model.frames import (
-    C2_DS3, C_BIT, DS2_ARG, DS2_F_SPACING, DS2_M_VALUES, DS2_KIND, DS2_MFRAME, DS2_SUBFRAME, DS3_AIS_BITS, DS3_ARG,
-    DS3_F_SPACING, DS3_F_VALUES, DS3_KIND, DS3_M_VALUES, DS3_MFRAME, DS3_SUBFRAME, F_BIT, INFO, M_BIT, P_BIT,
-    ROW_C_SLOTS, ROW_DATA_SLOTS, ROW_STUFF_SLOTS, SPE_BYTES, SPE_COLUMNS, SPE_ROWS, STUFF, X_BIT,
+    C2_DS3, C2_EQUIPPED, C_BIT, DS2_ARG, DS2_F_SPACING, DS2_M_VALUES, DS2_KIND, DS2_MFRAME, DS2_SUBFRAME,
+    DS3_AIS_BITS, DS3_ARG, DS3_F_SPACING, DS3_F_VALUES, DS3_KIND, DS3_M_VALUES, DS3_MFRAME, DS3_SUBFRAME, F_BIT, INFO,
+    M_BIT, P_BIT, ROW_C_SLOTS, ROW_DATA_SLOTS, ROW_STUFF_SLOTS, SPE_BYTES, SPE_COLUMNS, SPE_ROWS, STUFF, X_BIT,
 )
 
 # Thresholds
@@ -58,7 +58,7 @@
             if self.bip is not None and spe[base] != self.bip:
                 self.rx.event(CNT_B3 + d, cycle)
         elif r == 2:
-            if spe[base] != C2_DS3:
+            if spe[base] not in (C2_DS3, C2_EQUIPPED):
                 self.c2_run += 1
                 self.c2_good_run = 0
             else:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -264,6 +264,18 @@
         self.assertEqual(receiver.state["sts_rdi"], [0, 0, 1])
         self.assertEqual(receiver.counters, [0] * 64)
 
+    def test_equipped_label_matches(self):
+        # C2 0x01 counts as a match, so it never sets PLM and clears it as 0x04 does. 0x00 stays a mismatch.
+        poh = [lambda k: {"c2": 0x01} if k >= 2 else {},
+               lambda k: {"c2": 0x00} if 2 <= k <= 6 else {"c2": 0x01} if k >= 7 else {},
+               lambda k: {"c2": 0x00} if k >= 2 else {}]
+        transmitter = random_transmitter(11, poh=poh)
+        receiver = loop(transmitter, 14)
+        changes = [(channel, value) for _, name, channel, value in receiver.transitions if name == "sts_plm"]
+        self.assertEqual(changes, [(1, 1), (2, 1), (1, 0)])
+        self.assertEqual(receiver.state["sts_plm"], [0, 0, 1])
+        self.assertEqual(receiver.counters, [0] * 64)
+
 
 class Ds3Hunt(unittest.TestCase):
 
@@ -339,6 +351,13 @@
         read = {address - gen_cases.CNT_LOW for _, _, address, _, _ in result["ops"] if address >= gen_cases.CNT_LOW}
         self.assertEqual(read, set(range(64)) - set(range(30, 39)) - {60, 61, 62})
 
+    def test_equipped_case_reads(self):
+        with tempfile.TemporaryDirectory() as directory:
+            result = gen_cases.write_case(gen_cases.case_c2_equipped(), Path(directory))
+        plm = [value >> 1 & 1 for _, op, address, mask, value in result["ops"]
+               if op == gen_cases.OP_READ and address == gen_cases.STS_STATUS and mask & 0x2]
+        self.assertEqual(plm, [0, 0, 0, 0, 0, 1, 1, 0, 0, 0, 0])
+
 
 if __name__ == "__main__":
     unittest.main()
