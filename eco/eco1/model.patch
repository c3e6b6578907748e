--- a/model/puu_model.py
+++ b/model/puu_model.py
@@ -13,6 +13,7 @@
 PDV_RECIPROCAL = {2: 16384, 3: 7282, 4: 4096, 6: 1820, 9: 809}
 
 MASK_BIT = 1 << 24
+QUALITY_SHIFT = 25
 CLOSING_WORD = 0x0100_0000
 
 
@@ -159,7 +160,7 @@
 
 
 def unwrap_tile(phase, key, mask):
-    """Pixel words of a tile (bits 15:0 phase, 23:16 wrap count, 24 mask)."""
+    """Pixel words of a tile (bits 15:0 phase, 23:16 wrap count, 24 mask, 31:25 key >> 1)."""
     visited = [bool(m) for m in mask]
     wrap = [0] * TILE_PIXELS
     unmasked = [i for i in range(TILE_PIXELS) if not mask[i]]
@@ -193,7 +194,7 @@
     words = []
     for i in range(TILE_PIXELS):
         if i in reached:
-            words.append((phase[i] & 0xFFFF) | (wrap[i] << 16))
+            words.append((phase[i] & 0xFFFF) | (wrap[i] << 16) | ((key[i] >> 1) << QUALITY_SHIFT))
         else:
             words.append((phase[i] & 0xFFFF) | MASK_BIT)
     return words
@@ -411,8 +412,21 @@
         assert not word & MASK_BIT
         unwrapped = word & 0xFFFFFF
         assert abs(unwrapped - ramp[i]) <= 8, (i, unwrapped, ramp[i])
+        key = extract_pixel(stacks[i], config)[2]
+        assert word >> QUALITY_SHIFT == key >> 1, (i, word, key)
     print("ramp unwraps to a plane, range", max(ramp) / 65536, "waves")
 
+    # quality field: key 0xB7 of a reached pixel gives 0xB6 in the top byte, a flagged pixel 0
+    phase = [0x1234] * TILE_PIXELS
+    key = [0x10] * TILE_PIXELS
+    key[5] = 0xB7
+    mask = [False] * TILE_PIXELS
+    mask[7] = True
+    words = unwrap_tile(phase, key, mask)
+    assert words[5] == 0xB600_1234, hex(words[5])
+    assert words[6] == 0x1000_1234, hex(words[6])
+    assert words[7] == 0x0100_1234, hex(words[7])
+
     # the same fringe at two intensities a factor 100 apart
     bright = extract_pixel(fringe_samples(20000, 5, 30000, 25000), config)
     faint = extract_pixel(fringe_samples(20000, 5, 300, 250), config)
@@ -432,6 +446,9 @@
     assert tiles[0][0] == tiles[2][0]
     padded_from = 300 * 8 // 5
     assert all(tiles[1][0][b] >> 24 & 1 == (2 * b >= padded_from) for b in range(OUT_BEATS))
+    quality_bits = 0x7F << QUALITY_SHIFT
+    assert all(tiles[1][0][b] & (quality_bits | quality_bits << 32) == 0
+               for b in range(padded_from // 2, OUT_BEATS))
 
     # PDV of a plane is zero variance
     keys = pdv_keys([p & 0xFFFF for p in ramp], 1024)
