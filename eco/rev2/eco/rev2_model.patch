diff -ruN a/model/accuracy.py b/model/accuracy.py
--- a/model/accuracy.py
+++ b/model/accuracy.py
@@ -42,8 +42,8 @@
         ray = bdu_model.make_ray(b0, b1, b2)
         trace, _, range_flag = bdu_model.lane_trace(ray, itab, nodes, stages=2)
         estimates[ray_number] = trace
-        _, _, _, flags[ray_number, 0] = bdu_model.unpack_result(bdu_model.lane_result(ray, itab, nodes, 1))
-        flags[ray_number, 1] = range_flag
+        _, _, _, flags[ray_number, 0] = bdu_model.unpack_result(bdu_model.unit_result(ray, itab, nodes, 1))
+        flags[ray_number, 1] = range_flag or min(trace[-1]) < 0
     return estimates, flags
 
 
diff -ruN a/model/bdu_model.py b/model/bdu_model.py
--- a/model/bdu_model.py
+++ b/model/bdu_model.py
@@ -194,3 +194,15 @@
     trace, input_flag, range_flag = lane_trace(ray, itab, jacobian, stages)
     water, bone = trace[-1]
     return pack_result(water, bone, input_flag, range_flag)
+
+
+# UNIT RESULT
+
+def egress_result(result):
+    """The lane's result as it leaves the unit, where a negative length also sets the range flag."""
+    water, bone, input_flag, range_flag = unpack_result(result)
+    return pack_result(water, bone, input_flag, range_flag or water < 0 or bone < 0)
+
+
+def unit_result(ray, itab, jacobian, stages=2):
+    return egress_result(lane_result(ray, itab, jacobian, stages))
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -14,9 +14,15 @@
 ZERO_RAYS = 32
 FLAGGED = 16
 RANDOM_RAYS = 32
+SIGN_RAYS = 12
+SIGN_DRAWS = 20000
 BOUNDARY_VALUES = (0, 1023, 1024, 15359, 15360, 16383)
 Z_BOUNDARY_VALUES = (0, 2047, 2048, 14335, 14336, 16383)
 
+# Water negative, bone negative and the lane's range flag, in the order of the sign group
+SIGN_CLASSES = ((False, False, False), (False, False, True), (True, False, False),
+                (True, False, True), (False, True, False), (False, True, True))
+
 
 # RAY GROUPS
 
@@ -74,8 +80,37 @@
 
 
 def random_rays(rng):
-    return [bdu_model.make_ray(*[int(value) for value in rng.integers(0, 1 << 14, 3)])
+    """Random bins over the full range.
+
+    The sign group takes the place of the last draws. They are still made, so that the physical
+    rays after them keep their values.
+    """
+    rays = [bdu_model.make_ray(*[int(value) for value in rng.integers(0, 1 << 14, 3)])
             for _ in range(RANDOM_RAYS)]
+    return rays[:RANDOM_RAYS - SIGN_RAYS]
+
+
+def sign_class(ray, itab, nodes, stages):
+    water, bone, _, range_flag = bdu_model.unpack_result(bdu_model.lane_result(ray, itab, nodes, stages))
+    return water < 0, bone < 0, bool(range_flag)
+
+
+def sign_rays(index, itab, nodes):
+    """Random rays, two of each sign class, whose class is the same with one and two stages.
+
+    Through the tile tables no ray gives both lengths negative, so the sign group has no such class.
+    """
+    rng = np.random.default_rng(9400 + index)
+    per_class = SIGN_RAYS // len(SIGN_CLASSES)
+    found = {key: [] for key in SIGN_CLASSES}
+    for _ in range(SIGN_DRAWS):
+        ray = bdu_model.make_ray(*[int(value) for value in rng.integers(0, 1 << 14, 3)])
+        key = sign_class(ray, itab, nodes, 2)
+        if len(found.get(key, [None] * per_class)) < per_class and sign_class(ray, itab, nodes, 1) == key:
+            found[key].append(ray)
+        if all(len(rays) == per_class for rays in found.values()):
+            return [ray for key in SIGN_CLASSES for ray in found[key]]
+    raise RuntimeError(f"tile {index}: sign group incomplete after {SIGN_DRAWS} draws")
 
 
 def tile_rays(built, index):
@@ -86,6 +121,7 @@
     rays += flagged_rays(tile, rng)
     rays += stage_move_rays(tile, built["itab"], built["jacobian"], rng)
     rays += random_rays(rng)
+    rays += sign_rays(index, built["itab"], built["jacobian"])
     rays += [bdu_model.make_ray(*bins) for bins in physical_bins(tile, rng, RAYS - len(rays))]
     return rays
 
@@ -109,7 +145,7 @@
         itab = built["itab"]
         nodes = built["jacobian"]
         rays = tile_rays(built, index)
-        results = {stages: [bdu_model.lane_result(ray, itab, nodes, stages) for ray in rays]
+        results = {stages: [bdu_model.unit_result(ray, itab, nodes, stages) for ray in rays]
                    for stages in (1, 2)}
 
         prefix = args.output / f"tile{index}"
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -6,11 +6,13 @@
 import tempfile
 
 import bdu_model as bdu
+import gen_cases
 import tables
 
 MODEL = pathlib.Path(__file__).resolve().parent
 CASES = MODEL.parent / "tests" / "cases"
 CHECKS = []
+SIGN_GROUP = range(122, 134)
 
 
 def check(function):
@@ -194,6 +196,27 @@
     expect(bdu.lane_result(clamped, itab, nodes, 1) >> 32, 2, "range flag from a clamp, 1 stage")
 
 
+@check
+def range_flag_on_negative_lengths():
+    lengths = {(-1, 5): 1, (5, -1): 1, (-1, -1): 1, (-32768, 32767): 1, (0, 0): 0, (32767, 0): 0, (0, 1): 0}
+    for (water, bone), negative in lengths.items():
+        for input_flag in (0, 1):
+            for range_flag in (0, 1):
+                result = bdu.egress_result(bdu.pack_result(water, bone, input_flag, range_flag))
+                expect(bdu.unpack_result(result), (water, bone, input_flag, range_flag | negative),
+                       f"water {water} bone {bone} flags {input_flag}{range_flag}")
+
+
+@check
+def unit_result_adds_the_signs():
+    itab = ramp_itab()
+    nodes = uniform_jacobian((100, 100, 100), (1024, 0, 0), (1, 0, 0))
+    ray = bdu.make_ray(97, 100, 100)
+    # Node (0, 0) gives water -3 and bone -1, with no clamp and no saturation.
+    expect(bdu.lane_result(ray, itab, nodes, 1), bdu.pack_result(-3, -1, False, False), "lane result")
+    expect(bdu.unit_result(ray, itab, nodes, 1), bdu.pack_result(-3, -1, False, True), "unit result")
+
+
 # TABLE WORDS
 
 @check
@@ -254,10 +277,22 @@
         expect((len(itab), len(words), len(rays)), (2048, 1024, 256), f"tile {tile} sizes")
         for stages in (1, 2):
             results = load_hex(CASES / f"tile{tile}_results_s{stages}.hex")
-            computed = [bdu.lane_result(ray, itab, words, stages) for ray in rays]
+            computed = [bdu.unit_result(ray, itab, words, stages) for ray in rays]
             expect(computed == results, True, f"tile {tile}, {stages} stages")
 
 
+@check
+def sign_group_classes():
+    for tile in range(4):
+        itab = load_hex(CASES / f"tile{tile}_itab.hex")
+        words = load_hex(CASES / f"tile{tile}_jac.hex")
+        rays = load_hex(CASES / f"tile{tile}_rays.hex")
+        for stages in (1, 2):
+            classes = [gen_cases.sign_class(rays[number], itab, words, stages) for number in SIGN_GROUP]
+            wanted = [key for key in gen_cases.SIGN_CLASSES for _ in range(2)]
+            expect(classes, wanted, f"tile {tile}, {stages} stages")
+
+
 def main():
     passed = failed = 0
     for function in CHECKS:
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -35,8 +35,10 @@
      - 9
      - 34-bit results with ``CORRECTION_STAGES`` = 1
 
-Line n of a result file is the result of line n of the ray file. The rays of
-every tile are grouped in the same order:
+Line n of a result file is the result of line n of the ray file, as it leaves
+the unit. A negative water or bone length sets its range flag there, while the
+lane's own result has no such rule, so the lane bench in ``tests/lane`` must
+read the files of release 1.0. The rays of every tile are grouped in the same order:
 
 .. list-table::
    :header-rows: 1
@@ -55,10 +57,19 @@
    * - 70 to 101
      - the first stage moves the estimate to another node, so the two stage
        counts give different results
-   * - 102 to 133
+   * - 102 to 121
      - random bins over the full 14-bit range, several of which saturate
+   * - 122 to 133
+     - random bins picked for the signs of the lengths and the lane's range
+       flag, two rays each and alike with one and two stages, in the order
+       neither length negative, water negative and bone negative, each first
+       with the lane's flag clear and then with it set
    * - 134 to 255
      - physical rays with noise
 
 About nine rays in ten give a different result when computed with another
 tile's tables, so a ray sent to the wrong lane is caught.
+
+No ray gives both lengths negative through the tile tables, and none of
+2,000,000 random rays per tile did. The top bench gets that case from tables of
+its own.
