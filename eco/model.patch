# ==============================================================================
# model.patch  Reference model and its tests, inclusive threshold
# ==============================================================================
--- a/model/marker.py
+++ b/model/marker.py
@@ -15,7 +15,7 @@
 
 
 def is_candidate(reliability, threshold, enable):
-    return bool(enable) and reliability < threshold
+    return bool(enable) and reliability <= threshold
 
 
 def insert(entries, reliability, position):
--- a/model/tests/test_marker.py
+++ b/model/tests/test_marker.py
@@ -55,15 +55,23 @@
     assert len(drained) == 16
 
 
-def test_threshold_is_strict_and_can_disable():
+def test_threshold_is_inclusive_and_can_disable():
     reliabilities = [30] * 360
     reliabilities[7] = 7
     reliabilities[8] = 8
     reliabilities[9] = 0
-    assert feed(ErasureMarker(), reliabilities, threshold=8) == [(0, 9), (7, 7)]
-    assert feed(ErasureMarker(), reliabilities, threshold=0) == []
+    assert feed(ErasureMarker(), reliabilities, threshold=8) == [(0, 9), (7, 7), (8, 8)]
+    assert feed(ErasureMarker(), reliabilities, threshold=7) == [(0, 9), (7, 7)]
+    assert feed(ErasureMarker(), reliabilities, threshold=0) == [(0, 9)]
     assert feed(ErasureMarker(), reliabilities, threshold=63, enable=0) == []
-    assert feed(ErasureMarker(), reliabilities, threshold=9) == [(0, 9), (7, 7), (8, 8)]
+    assert feed(ErasureMarker(), reliabilities, threshold=29) == [(0, 9), (7, 7), (8, 8)]
+
+
+def test_threshold_63_takes_every_symbol():
+    reliabilities = [63] * 360
+    reliabilities[200] = 62
+    assert feed(ErasureMarker(), reliabilities, threshold=63) == [(62, 200)] + [(63, position) for position in range(15)]
+    assert feed(ErasureMarker(), reliabilities, threshold=62) == [(62, 200)]
 
 
 def test_configuration_latched_at_codeword_start():
@@ -76,6 +84,15 @@
     assert drained == []
 
 
+def test_symbol_0_takes_pending_threshold():
+    marker = ErasureMarker()
+    reliabilities = [30] * 360
+    reliabilities[0] = 3
+    assert feed(marker, reliabilities, threshold=2) == []
+    assert feed(marker, reliabilities, threshold=3) == [(3, 0)]
+    assert feed(marker, reliabilities, threshold=2) == []
+
+
 def test_incremental_list_equals_sorted_selection():
     rng = random.Random(400)
     for trial in range(100):
