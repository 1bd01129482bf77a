--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -233,6 +233,7 @@
 # The model works per block. Its sums and reports are those of a partition
 # whose hit registers and report queue never overflow, so drop_count stays 0.
 # A sum is None while its macro word is unknown (after reset or BIST).
+# Threshold 0 keeps the partition quiet, even for a saturated sum.
 class Partition:
     def __init__(self, hypotheses=8):
         self.hypotheses = hypotheses
@@ -288,7 +289,7 @@
                     if self.reporting:
                         if old is None:
                             raise ValueError("readout of an unwritten sum (h %d, bin %d)" % (hypothesis, target))
-                        if old >= self.threshold:
+                        if self.threshold and old >= self.threshold:
                             reports.append((hypothesis, target, old))
                     self.sums[hypothesis][target] = value
                 elif old is not None:
--- a/model/test_acq_model.py
+++ b/model/test_acq_model.py
@@ -350,10 +350,10 @@
     partition = model.Partition()
     partition.accept([0] * 8, 1)
 
-    # first readout after reset
+    # first readout after reset, and the reset threshold 0 keeps the later ones quiet
     assert partition.process_block(1, bins) == []
     assert partition.process_block(0, bins) == []
-    assert len(partition.process_block(0, bins)) == 1024
+    assert partition.process_block(0, bins) == []
 
     # first readout after bin_load, which also takes the pending rates
     partition.accept([1024] * 8, 1)
@@ -374,11 +374,47 @@
     assert partition.process_block(0, bins) == []
 
 
+def test_threshold_zero():
+    full = 2 ** 24 - 1
+    partition = model.Partition()
+    partition.accept([0] * 8, 0)
+    partition.process_block(0, [(k, full) for k in range(128)], load=True)
+    for block in range(1, 257):
+        partition.process_block(block, [(10, full)])
+    assert partition.sums[0][10] == 2 ** 32 - 1
+
+    # no report at threshold 0, not even of a saturated sum
+    assert partition.process_block(0, [(k, full) for k in range(128)]) == []
+    for block in range(1, 257):
+        partition.process_block(block, [(10, full)])
+
+    # at threshold 1 every sum but 0 is a hit
+    partition.accept([0] * 8, 1)
+    assert partition.process_block(0, [(k, 1) for k in range(64)] + [(k, 0) for k in range(64, 128)], load=True) == []
+    assert partition.threshold == 1
+    reports = partition.process_block(0, [(k, 0) for k in range(128)])
+    assert sorted(reports) == sorted((h, k, 1) for h in range(8) for k in range(64))
+
+    # back to 0 at a load, quiet from the next readout on
+    partition.accept([0] * 8, 0)
+    assert partition.process_block(0, [(k, 5) for k in range(128)], load=True) == []
+    assert partition.process_block(0, [(k, 5) for k in range(128)]) == []
+
+    # from 0 to 2^32 - 1: the first readout after the load is suppressed,
+    # the one after it reports the saturated sum
+    partition.accept([0] * 8, 2 ** 32 - 1)
+    partition.process_block(0, [(k, full) for k in range(128)], load=True)
+    for block in range(1, 257):
+        partition.process_block(block, [(10, full)])
+    reports = partition.process_block(0, [(k, 0) for k in range(128)])
+    assert sorted(reports) == [(h, 10, 2 ** 32 - 1) for h in range(8)]
+
+
 # engine
 def engine_config():
     bases = list(range(31, -1, -2))
     rates = [[0, 3, -3, 100, -100, 2047, -2048, 512]] * 4
-    thresholds = [0, 2 ** 20, 2 ** 31, 2 ** 32 - 1]
+    thresholds = [1, 2 ** 20, 2 ** 31, 2 ** 32 - 1]
     return bases, 6, 3, rates, thresholds
 
 
--- a/model/README.rst
+++ b/model/README.rst
@@ -125,7 +125,8 @@
    * - partition
      - slide with negative and extreme rates, saturation after 257 full-scale
        blocks, readout at or above the threshold, suppression after reset,
-       ``bin_load`` and BIST
+       ``bin_load`` and BIST, no report at threshold 0 even of a saturated sum,
+       threshold 1, and a change to and from 0 at ``bin_load``
    * - engine
      - block overlap, dwell count, underrun restart, BIST restart, update in
        mid-stream, word packing
