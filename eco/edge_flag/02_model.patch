--- a/model/psm_model.py
+++ b/model/psm_model.py
@@ -31,6 +31,7 @@
 BAND_TILES_MASK = 0x3FF
 THRESHOLD_MASK = 0xFFFF
 THRESHOLD_RESET = 0xFFFF
+EDGE_FLAG_BIT = 16
 
 # COLOURS
 RED, GREEN, BLUE = 0, 1, 2
@@ -126,6 +127,10 @@
     return abs(vector[0]) + abs(vector[1])
 
 
+def at_edge(vector):
+    return SEARCH_RANGE in (abs(vector[0]), abs(vector[1]))
+
+
 def raster_index(vector):
     dx, dy = vector
     return (dy + SEARCH_RANGE) * SPAN + (dx + SEARCH_RANGE)
@@ -239,6 +244,7 @@
     out_beat: int
     band_tiles: int
     threshold: int
+    edge_flag: bool
     tiles: int = 0
     dropped: bool = False
     cut_block: int = None
@@ -259,6 +265,7 @@
     def __init__(self):
         self.band_tiles = 0
         self.threshold = THRESHOLD_RESET
+        self.edge_flag = False
         self.tile_count = 0
         self.flag_count = 0
         self.discard_count = 0
@@ -281,6 +288,7 @@
             self.band_tiles = data & BAND_TILES_MASK
         elif address == ADDRESS["SAD_THRESHOLD"]:
             self.threshold = data & THRESHOLD_MASK
+            self.edge_flag = bool(data >> EDGE_FLAG_BIT & 1)
         elif address in (ADDRESS[name] for name in COUNTERS):
             # A clear depends on when tiles leave the block, which the model does not know.
             raise ValueError(f"register 0x{address:02x} has no timing-free effect")
@@ -289,7 +297,7 @@
         return {
             "ID": ID_VALUE,
             "BAND_TILES": self.band_tiles,
-            "SAD_THRESHOLD": self.threshold,
+            "SAD_THRESHOLD": self.threshold | int(self.edge_flag) << EDGE_FLAG_BIT,
             "TILE_COUNT": self.tile_count & 0xFFFFFFFF,
             "FLAG_COUNT": self.flag_count & 0xFFFFFFFF,
             "DISCARD_COUNT": self.discard_count & 0xFFFF,
@@ -327,7 +335,7 @@
         return len(self.complete_blocks) == self.band.band_tiles + 1
 
     def start_band(self, index, shot, tlast, tdata):
-        band = Band(len(self.bands), index, len(self.output), self.band_tiles, self.threshold)
+        band = Band(len(self.bands), index, len(self.output), self.band_tiles, self.threshold, self.edge_flag)
         self.bands.append(band)
         self.band = None
 
@@ -383,7 +391,7 @@
         band = self.band
         results = [search_shot(left, right, shot) for shot in (1, 2, 3)]
         vectors = [(0, 0)] + [result.vector for result in results]
-        flag = any(result.sad > band.threshold for result in results)
+        flag = any(shot_flagged(result, band) for result in results)
         first = band.tiles == 0
 
         beats = pack_tile(realign_tile(left, right, vectors), flag, first)
@@ -396,6 +404,10 @@
         self.last_vectors = queue_entry(vectors, flag)
 
 
+def shot_flagged(result, band):
+    return result.sad > band.threshold or (band.edge_flag and at_edge(result.vector))
+
+
 def run_stream(beats, writes=()):
     engine = MergeEngine()
     pending = sorted(writes, key=lambda write: write[0])
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,6 +12,7 @@
 COLUMN_MARGIN = 24
 MOTION_VALUES = range(-model.SEARCH_RANGE, model.SEARCH_RANGE + 1)
 MOTION_WEIGHTS = (1, 3, 6, 8, 6, 3, 1)
+EDGE_FLAG = 1 << model.EDGE_FLAG_BIT
 
 
 # SCENES
@@ -260,7 +261,7 @@
 
 
 def ties():
-    case = Case("ties", 202, description="all 49 tied, ties settled by ``|dx|+|dy|`` and by raster order")
+    case = Case("ties", 202, description="all 49 tied, ties settled by ``|dx|+|dy|`` and by raster order, edge vectors in ties")
     rng = case.rng
     rows = range(-12, 20)
     row_levels = {i: rng.randrange(0, 600) for i in rows}
@@ -274,7 +275,7 @@
         return diagonal_levels[i + j]
 
     # source shot, vector in shot 0, winner, rule
-    targets = [
+    plain_targets = [
         (1, (1, 0), (1, 0), "distance"),
         (1, (-2, 1), (-2, 1), "raster"),
         (2, (1, 0), (1, 0), "raster"),
@@ -282,46 +283,74 @@
         (1, (3, -1), (-1, -1), "distance"),
         (2, (0, 0), (0, 0), "distance"),
     ]
-    band_tiles = len(targets)
 
-    def levels(shot, i, j):
-        if shot == 1:
-            return shot_one(i, j)
-        if shot == 2:
-            return shot_two(i, j)
-        if shot == 3:
-            return 512
-        tile = j // model.BLOCK_SIZE
-        if not 0 <= tile < band_tiles:
-            return 400
-        source, (vx, vy), _, _ = targets[tile]
-        pattern = shot_one if source == 1 else shot_two
-        return pattern(i + vy, j + vx)
+    # Edge vectors that win and lose ties. The other shots are flat, so that they take (0, 0)
+    # and only the source shot can raise the flag.
+    edge_targets = [
+        [
+            (2, (3, 0), (3, 0), "raster"),
+            (2, (2, 0), (2, 0), "raster"),
+            (2, (-3, 0), (0, -3), "raster"),
+        ],
+        [
+            (1, (1, 3), (1, 3), "distance"),
+            (1, (3, -1), (-1, -1), "distance"),
+        ],
+    ]
+
+    def target_levels(targets, patterned=(1, 2)):
+        def levels(shot, i, j):
+            if shot == 1 and shot in patterned:
+                return shot_one(i, j)
+            if shot == 2 and shot in patterned:
+                return shot_two(i, j)
+            if shot != 0:
+                return 512
+            tile = j // model.BLOCK_SIZE
+            if not 0 <= tile < len(targets):
+                return 400
+            source, (vx, vy), _, _ = targets[tile]
+            pattern = shot_one if source == 1 else shot_two
+            return pattern(i + vy, j + vx)
+        return levels
 
-    case.write("BAND_TILES", band_tiles)
+    case.write("BAND_TILES", len(plain_targets))
     case.write("SAD_THRESHOLD", 1000)
-    case.add_band(level_raw(rng, levels, band_tiles + 1))
+    case.add_band(level_raw(rng, target_levels(plain_targets), len(plain_targets) + 1))
 
     flat = (300, 305, 302, 300)
     case.write("BAND_TILES", 2)
     case.add_band(level_raw(rng, lambda shot, i, j: flat[shot], 3))
+
+    case.write("SAD_THRESHOLD", EDGE_FLAG | 0xFFFF)
+    for targets in edge_targets:
+        case.write("BAND_TILES", len(targets))
+        case.add_band(level_raw(rng, target_levels(targets, (targets[0][0],)), len(targets) + 1))
     case.run()
 
-    for tile in case.band_tiles(0):
-        source, _, winner, rule = targets[tile.tile]
-        result = tile.results[source - 1]
-        assert (result.vector, result.rule, result.sad) == (winner, rule, 0), (tile.tile, result)
-        assert tile.results[2].tied == 49 and tile.results[2].vector == (0, 0)
+    for band, targets in ((0, plain_targets), (2, edge_targets[0]), (3, edge_targets[1])):
+        for tile in case.band_tiles(band):
+            source, _, winner, rule = targets[tile.tile]
+            result = tile.results[source - 1]
+            assert (result.vector, result.rule, result.sad) == (winner, rule, 0), (band, tile.tile, result)
+            assert tile.results[2].tied == 49 and tile.results[2].vector == (0, 0)
+            if band > 0:
+                other = tile.results[2 - source]
+                assert other.tied == 49 and other.vector == (0, 0)
     for tile in case.band_tiles(1):
         assert all(result.tied == 49 and result.vector == (0, 0) for result in tile.results)
 
+    # only the edge rule flags the last two bands
+    edge_flags = [tile.flag for band in (2, 3) for tile in case.band_tiles(band)]
+    assert edge_flags == [True, False, True, True, False], edge_flags
+
     counts = tie_counts(case.engine)
     assert counts["distance"] > 0 and counts["raster"] > 0 and counts["all"] > 0
-    return case, []
+    return case, [f"edge band flags {''.join(str(int(flag)) for flag in edge_flags)}"]
 
 
 def flags():
-    case = Case("flags", 303, junk=True, description="thresholds 0, 0xFFFF, between and at the SAD, written mid-band")
+    case = Case("flags", 303, junk=True, description="thresholds 0, 0xFFFF, between and at the SAD, edge flag, written mid-band")
     rng = case.rng
     case.write("BAND_TILES", 3)
     case.write("SAD_THRESHOLD", 0)
@@ -355,11 +384,55 @@
     case.write("SAD_THRESHOLD", boundary - 1, beat=middle[3])
     case.run()
 
+    # EDGE FLAG BANDS
+    # The bit is set in the middle of a band and cleared in the middle of a later one, and each band
+    # repeats the one before it, so a write that takes effect early changes a flag.
+    # In the second pair an occlusion raises the SAD of shot 2 in tile 0, and strong noise that of
+    # the edge vector of shot 3 in tile 1.
+    first = len(case.band_starts)
+    edge_only = BandPlan(3, [[(3, 1), (1, 0), (-1, 1)], [(0, -1), (0, -3), (1, 1)], [(1, 0), (-1, -1), (0, 1)]],
+                         noise=[10] * 3)
+    mixed = BandPlan(3, [[(1, -1), (0, 1), (-1, 0)], [(0, 1), (1, 0), (-3, 2)], [(-1, 0), (1, 1), (-3, -3)]],
+                     noise=[10, 1500, 10], occlusions=[(0, 2)])
+    plans = {}
+    for pair, plan in enumerate((edge_only, mixed)):
+        raw = scene_raw(rng, plan)
+        for band in (first + 2 * pair, first + 2 * pair + 1):
+            case.add_band(raw)
+            plans[band] = plan
+    case.run()
+
+    def edge_tiles():
+        return [tile for band in plans for tile in case.band_tiles(band)]
+
+    clean = max(worst_sad(tile) for tile in edge_tiles() if tile.band < first + 2 or tile.tile == 2)
+    raised = min(case.band_tiles(first + 2)[0].results[1].sad, case.band_tiles(first + 2)[1].results[2].sad)
+    assert clean < raised, (clean, raised)
+    edge_threshold = (clean + raised) // 2
+    starts = case.band_starts[first:]
+    case.write("SAD_THRESHOLD", edge_threshold, beat=starts[0])
+    case.write("SAD_THRESHOLD", EDGE_FLAG | edge_threshold, beat=starts[0] + band_length // 2)
+    case.write("SAD_THRESHOLD", edge_threshold, beat=starts[2] + band_length // 2)
+    case.run()
+
     pattern = [[tile.flag for tile in case.band_tiles(band)] for band in range(5)]
     assert all(result.sad == 0 for result in case.band_tiles(0)[1].results)
     assert pattern == [[True, False, True], [False] * 3, [True, False, False],
                        [False] * 3, [False, False, True]], pattern
-    return case, [f"thresholds 0, 0xFFFF, {between}, {boundary}, {boundary - 1}"]
+
+    # shots flagged by the edge rule alone, by the threshold alone and by both
+    found, total = planted_found(case, plans)
+    assert found == total, f"planted vectors found {found} of {total}"
+    reasons = set()
+    for tile in edge_tiles():
+        band = case.engine.bands[tile.band]
+        for result in tile.results:
+            reasons.add((band.edge_flag and model.at_edge(result.vector), result.sad > band.threshold))
+    assert reasons == {(False, False), (True, False), (False, True), (True, True)}, reasons
+    edge_pattern = [[tile.flag for tile in case.band_tiles(band)] for band in range(first, first + 4)]
+    assert edge_pattern == [[False] * 3, [True, True, False], [True] * 3, [True, True, False]], edge_pattern
+    return case, [f"thresholds 0, 0xFFFF, {between}, {boundary}, {boundary - 1}, {edge_threshold}",
+                  f"edge flag set in band {first}, cleared in band {first + 2}"]
 
 
 def extremes():
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -81,6 +81,20 @@
         self.assertEqual((beats[127].tuser, beats[127].tlast), (1, 1))
         self.assertEqual(beats[9].tdata & 0xFFFF, 2)
 
+    def test_edge_vectors(self):
+        edges = [vector for vector in model.candidate_vectors() if model.at_edge(vector)]
+        self.assertEqual(len(edges), 49 - 25)
+        self.assertTrue(model.at_edge((3, 0)) and model.at_edge((-1, -3)))
+        self.assertFalse(model.at_edge((2, -2)))
+
+    def test_edge_rule(self):
+        on = model.Band(0, 0, 0, 1, 100, True)
+        off = model.Band(0, 0, 0, 1, 100, False)
+        self.assertTrue(model.shot_flagged(model.SearchResult((-3, 1), 100, 1, "sad"), on))
+        self.assertFalse(model.shot_flagged(model.SearchResult((-3, 1), 100, 1, "sad"), off))
+        self.assertFalse(model.shot_flagged(model.SearchResult((2, 2), 100, 1, "sad"), on))
+        self.assertTrue(model.shot_flagged(model.SearchResult((2, 2), 101, 1, "sad"), on))
+
     def test_queue_entry(self):
         entry = model.queue_entry([(0, 0), (-1, 2), (3, -3), (0, -1)], True)
         self.assertEqual(entry, 0b1_111_000_101_011_010_111)
@@ -170,6 +184,15 @@
         engine = model.run_stream(band_stream(self.raw) * 2, writes)
         self.assertEqual([tile.flag for tile in engine.tiles], [True] * 3 + [False] * 3)
 
+    def test_edge_flag_copied_at_band_start(self):
+        plan = gen_cases.BandPlan(3, [[(3, 0), (0, 0), (0, 0)], [(0, 0), (1, 1), (0, 0)], [(0, 0), (0, 0), (-1, -3)]])
+        raw = gen_cases.scene_raw(random.Random(7), plan)
+        writes = self.writes + [(0, 0x08, 0xFFFF), (200, 0x08, 0x1FFFF), (600, 0x08, 0xFFFF)]
+        engine = model.run_stream(band_stream(raw) * 3, writes)
+        self.assertEqual([tile.vectors[1:] for tile in engine.tiles[:3]], plan.motions)
+        self.assertEqual([tile.flag for tile in engine.tiles], [False] * 3 + [True, False, True] + [False] * 3)
+        self.assertEqual(engine.flag_count, 2)
+
     def test_write_after_band_start_not_seen(self):
         band = band_stream(self.raw)
         writes = self.writes + [(1, 0x04, 1), (1, 0x08, 0)]
@@ -221,6 +244,8 @@
         engine.write_register(0x04, 0xFFFFFC02)
         engine.write_register(0x08, 0x12345678)
         self.assertEqual((engine.registers()["BAND_TILES"], engine.registers()["SAD_THRESHOLD"]), (2, 0x5678))
+        engine.write_register(0x08, 0xFFFFFFFF)
+        self.assertEqual(engine.registers()["SAD_THRESHOLD"], 0x1FFFF)
 
     def test_ignored_writes(self):
         engine = model.MergeEngine()
