diff --git a/model/README.rst b/model/README.rst
index 7e4c41c..2a82632 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -62,8 +62,13 @@ tuples of integers.
      - False when the update is refused
    * - ``Engine.feed(samples)``
      - the blocks that these samples complete, as ``Block`` objects
-   * - ``Engine.restart()``, ``Engine.bist()``, ``Engine.reset()``
-     - nothing; an underrun, a BIST run and ``rst_n``
+   * - ``Engine.restart()``, ``Engine.reset()``
+     - nothing; an underrun and ``rst_n``
+   * - ``Engine.start_bist()``, ``Engine.end_bist()``
+     - False from ``start_bist`` when BIST runs and the update is refused;
+       nothing from ``end_bist``
+   * - ``Engine.bist()``
+     - a whole BIST run, False when refused
    * - ``sample_word(i, q)``, ``sample_point(word)``
      - ``sample_data`` and back
    * - ``report_word(partition, h, k, sum)``, ``partition_report_word(h, k, sum)``
@@ -85,7 +90,12 @@ returns, which carries ``bin_load`` and is block 0 of a new dwell. The first
 update after reset, an underrun and the end of BIST also empty the overlap
 buffer, so the next block is built from the 256 samples fed after it.
 Samples that the engine drops (an overrun, samples before the first update)
-must not be fed.
+must not be fed. Samples fed between ``start_bist`` and ``end_bist`` are
+ignored. In that time an update with ``bist_start`` set is refused and changes
+nothing, as in release 2.0.1, while an update without it is accepted and
+applies after BIST. The RTL refuses such an update when ``bist_running`` is
+high in the cycle in which it checks the update, which the model, having no
+cycles, leaves to you.
 
 Checks
 ------
@@ -129,7 +139,7 @@ comparison.
        threshold 1, and a change to and from 0 at ``bin_load``
    * - engine
      - block overlap, dwell count, underrun restart, BIST restart, update in
-       mid-stream, word packing
+       mid-stream, a BIST update refused while BIST runs, word packing
 
 What the model leaves out
 -------------------------
diff --git a/model/acq_model.py b/model/acq_model.py
index 8c7d63f..e0ffc62 100644
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -306,6 +306,8 @@ class Partition:
 # precedes. An accepted update applies to the next block returned by feed(),
 # which carries bin_load and is block 0 of a new dwell. A restart (first
 # update after reset, underrun, end of BIST) also empties the overlap buffer.
+# While memory BIST runs the engine ignores samples, and an update with
+# bist_start set is refused (release 2.0.1).
 class Block:
     def __init__(self, number, load, spectrum, powers, bins, reports):
         self.number = number
@@ -331,6 +333,7 @@ class Engine:
         self.block_number = 0
         self.load = False
         self.samples = []
+        self.bist_running = False
         for partition in self.partitions:
             partition.reset()
 
@@ -361,14 +364,31 @@ class Engine:
             self.samples = []
             self.load = True
 
-    # memory BIST
-    def bist(self):
+    # update with bist_start set, False when refused because BIST runs
+    def start_bist(self):
+        if self.bist_running:
+            return False
+        self.bist_running = True
         for partition in self.partitions:
             partition.bist()
+        return True
+
+    # end of memory BIST
+    def end_bist(self):
+        if not self.bist_running:
+            raise ValueError("end_bist with no BIST running")
+        self.bist_running = False
         self.restart()
 
+    # one whole BIST run
+    def bist(self):
+        if not self.start_bist():
+            return False
+        self.end_bist()
+        return True
+
     def feed(self, samples):
-        if not self.running:
+        if not self.running or self.bist_running:
             return []
         self.samples.extend(samples)
         blocks = []
diff --git a/model/test_acq_model.py b/model/test_acq_model.py
index fe40964..1e3a904 100644
--- a/model/test_acq_model.py
+++ b/model/test_acq_model.py
@@ -468,6 +468,53 @@ def test_engine_blocks():
     assert blocks[0].spectrum == model.fft256(model.window(samples[128 * 7:] + samples[:128]))
 
 
+def test_bist_refused():
+    samples = [point for seed in range(11, 15) for point in random_points(seed)]
+    bases, shift, dwell, rates, thresholds = engine_config()
+    engine = model.Engine()
+    assert engine.configure(bases, shift, dwell, rates, thresholds)
+    engine.feed(samples[:512])
+
+    # a second BIST update while BIST runs is refused and changes nothing
+    assert engine.start_bist()
+    kept = (engine.running, engine.pending, engine.bases, engine.load, list(engine.samples))
+    sums = [[list(row) for row in partition.sums] for partition in engine.partitions]
+    assert not engine.start_bist()
+    assert engine.bist_running
+    assert (engine.running, engine.pending, engine.bases, engine.load, list(engine.samples)) == kept
+    assert [[list(row) for row in partition.sums] for partition in engine.partitions] == sums
+
+    # samples are ignored until the running BIST ends
+    assert engine.feed(samples[:512]) == []
+    engine.end_bist()
+    assert not engine.bist_running
+    blocks = engine.feed(samples[:128 * 7])
+    assert [(block.number, block.load) for block in blocks] == [(0, True), (1, False), (2, False),
+                                                                (0, False), (1, False), (2, False)]
+    assert [len(block.reports) > 0 for block in blocks] == [False, False, False, True, False, False]
+    assert blocks[0].spectrum == model.fft256(model.window(samples[:256]))
+    assert engine.bases == bases
+
+    # an update without bist_start during BIST is accepted and applies after it
+    assert engine.start_bist()
+    assert engine.configure(list(range(16)), 0, 2, rates, thresholds)
+    assert engine.feed(samples[:256]) == []
+    engine.end_bist()
+    blocks = engine.feed(samples[:384])
+    assert [(block.number, block.load) for block in blocks] == [(0, True), (1, False)]
+    assert engine.bases == list(range(16))
+
+    # once BIST has ended, the next BIST update starts BIST again
+    assert engine.bist()
+    assert not engine.bist_running
+    try:
+        engine.end_bist()
+    except ValueError:
+        pass
+    else:
+        raise AssertionError("end_bist took an engine with no BIST running")
+
+
 def test_words():
     assert model.sample_word(-1, 5) == 0xFFF005
     assert model.sample_point(0x800_7FF) == (-2048, 2047)
