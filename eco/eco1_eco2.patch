diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -334,13 +334,15 @@
 
 def workload_case(tiles_x=8, tiles_y=3):
     """Four frames of a moving scene with an object. The bench's workload run takes
-    8x3 tiles; make workload-full takes the same frames at full width."""
+    8x3 tiles; make workload-full takes the same frames at full width. With both late
+    changes, the last frame's grain limit of 8 steps lies below its largest grain, so
+    that the limit acts while the writes go out in bursts of eight beats."""
     workload = Case("workload", 0x8000_0000)
     found = sequence(workload, 11, tiles_x, tiles_y, [
         {"vector": (5, 2), "object": (-9, 6), "grain_scale": 80},
         {"vector": (-3, -6), "object": (7, -3), "match_shift": 3, "grain_scale": 48},
         {"vector": (0, 4), "object": (2, 2), "match_shift": 5, "grain_scale": 64,
-         "table": [max(1, g - 2) for g in grain_table()]},
+         "grain_limit": 1, "table": [max(1, g - 2) for g in grain_table()]},
     ], with_object=True)
     check_first_frame(workload, 0)
     return workload, found
