--- a/model/fmap_model.py
+++ b/model/fmap_model.py
@@ -149,6 +149,11 @@
 
 # Frames, superframes and the crossbar
 
+def trib_pair(k, m):
+    """Lane pair on tributary k in superframe m: (k - m) mod 4 from ECO 1 (ID 0x464D0101)."""
+    return (k - m) % 4
+
+
 class Mapper:
     """Steps through a case and yields (m, frame, slot, trib, valid, sfm, label)."""
 
@@ -202,7 +207,7 @@
                 valid = 1 if (slot < INSERTED or block is not None) else 0
                 sfm = 1 if (frame == 0 and slot == 0) else 0
                 for k in range(TRIBS):
-                    pair = (k + m) % 4
+                    pair = trib_pair(k, m)
                     low = self.lane_word(2 * pair, frame, slot, block)
                     high = self.lane_word(2 * pair + 1, frame, slot, block)
                     yield m, frame, slot, k, valid, sfm, (high << WORD_BITS) | low
@@ -252,7 +257,7 @@
     pilots = [pilot_words(lane)[0] for lane in range(LANES)]
     for m in range(4):
         for k in range(TRIBS):
-            pair = (k + m) % 4
+            pair = trib_pair(k, m)
             lines.append(f"{pilots[2 * pair]:064x}")
             lines.append(f"{pilots[2 * pair + 1]:064x}")
     return lines
