diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -5,7 +5,7 @@
 
 from . import rsd_model as model
 from .rsd_model import WIDTH, Settings
-from .scenes import bar_scene, disc_field, plain_scene, road_scene
+from .scenes import bar_scene, disc_field, disc_lattice, plain_scene, road_scene
 
 GENERATOR = "model/make_cases.py"
 
@@ -277,7 +277,76 @@
     return case
 
 
-CASES = (workload, sameword, radius_k, row_close, backpressure, frame_errors, overflow, settings_change)
+def lattice_settings(lines, dump=0, score_thr=8):
+    return Settings(lines_m1=lines - 1, dump=dump, t_red=100, min_mag=48, k3=12, k5=12, k7=12,
+                    score_thr=score_thr)
+
+
+def list_full():
+    case = Case("list_full", "one frame whose 32 survivors fill the list exactly, so that CAND_OVERFLOW "
+                "stays clear and DROPPED reads 0")
+    case.frame(disc_lattice(8, 32, seed=1101), lattice_settings(8))
+
+    def check(result):
+        frame = result.frames[0]
+        require(len(frame.survivors) == model.LIST_SIZE, f"{len(frame.survivors)} survivors, not 32")
+        require(not result.status & model.CAND_OVERFLOW, "the full list overflows")
+    case.check = check
+    return case
+
+
+def dropped():
+    case = Case("dropped", "dropped survivors in CAND_LAST: 33 survivors, a frame that saturates "
+                "DROPPED, a dump frame, exactly 32 survivors and exactly 287")
+    case.frame(disc_lattice(8, 33, seed=1201), lattice_settings(8))
+    case.frame(disc_lattice(44, 294, seed=1202), lattice_settings(44))
+    case.frame(disc_lattice(8, 40, seed=1203), lattice_settings(8, dump=1))
+    case.frame(disc_lattice(8, 32, seed=1204), lattice_settings(8))
+    case.frame(disc_lattice(44, 287, seed=1205), lattice_settings(44))
+
+    def check(result):
+        survivors = [len(frame.survivors) for frame in result.frames]
+        require(survivors[0] == 33 and survivors[3] == 32 and survivors[4] == 287,
+                f"survivors {survivors} miss 33, 32 or 287")
+        require(survivors[1] >= 288, f"frame 1 has {survivors[1]} survivors, too few to saturate")
+        require([frame.dropped for frame in result.frames] == [1, 255, 0, 0, 255], "unexpected DROPPED")
+    case.check = check
+    return case
+
+
+def update():
+    case = Case("update", "two short candidate frames whose CAND_LAST differ in both fields, for reads "
+                "that meet the update")
+    case.frame(disc_lattice(8, 42, seed=1301), lattice_settings(8))
+    case.frame(disc_lattice(8, 20, seed=1302), lattice_settings(8))
+
+    def check(result):
+        first, second = result.frames
+        require(first.cand_last != second.cand_last and first.dropped != second.dropped,
+                "the two frames share a CAND_LAST field")
+    case.check = check
+    return case
+
+
+def threshold():
+    case = Case("threshold", "two candidate frames, one in each settings set, whose SCORE_THR equals one "
+                "survivor's smoothed score while another local maximum scores one less, so that every "
+                "threshold bit decides a survivor")
+    for seed, score_thr in ((1401, 33), (1402, 36)):
+        case.frame(disc_lattice(8, 30, seed=seed), lattice_settings(8, score_thr=score_thr))
+
+    def check(result):
+        for frame in result.frames:
+            maxima = [frame.smoothed[r][c] for r, c in model.suppress(frame.smoothed, 1)]
+            threshold = frame.settings.score_thr
+            require(threshold in maxima and threshold - 1 in maxima and len(maxima) < model.LIST_SIZE,
+                    f"frame {frame.index} has no local maxima at SCORE_THR and one below, or too many")
+    case.check = check
+    return case
+
+
+CASES = (workload, sameword, radius_k, row_close, backpressure, frame_errors, overflow, settings_change,
+         list_full, dropped, update, threshold)
 
 
 # OUTPUT
@@ -318,6 +387,7 @@
         out.write(f"records {len(records)}\n")
         out.write(f"status {result.status:02x} ({model.status_words(result.status)})\n")
         out.write(f"cand_last {result.cand_last}\n")
+        out.write(f"cand_dropped {result.cand_dropped}\n")
         out.write(f"dropped_beats {result.dropped_beats}\n")
         out.write(f"description {case.description}\n")
         for frame in result.frames:
@@ -326,6 +396,9 @@
                       f"{ending}, {frame.rows} cell rows, {frame.passing} passing, "
                       f"{len(frame.votes)} votes, {len(frame.survivors)} survivors, "
                       f"{len(frame.records)} records\n")
+        for frame in result.frames:
+            out.write(f"after frame {frame.index}: cand_last {frame.cand_last}, "
+                      f"cand_dropped {frame.dropped}\n")
 
 
 def main(argv=None):
diff -ruN a/model/rsd_model.py b/model/rsd_model.py
--- a/model/rsd_model.py
+++ b/model/rsd_model.py
@@ -7,6 +7,7 @@
 RADII = (3, 5, 7)
 SECTORS = 12
 LIST_SIZE = 32
+DROPPED_MAX = 255             # CAND_LAST bits 15:8
 MAGNITUDE_MAX = 1023
 WEIGHT_MAX = 31
 SCORE_MAX = 4095
@@ -287,6 +288,10 @@
     return row << 25 | column << 18 | radius << 16 | (count & 0x3F) << 10 | magnitude
 
 
+def dropped_count(survivors):
+    return min(max(survivors - LIST_SIZE, 0), DROPPED_MAX)
+
+
 def candidate_list(entries):
     """entries: (score, row, column, radius) in raster order. Returns records and overflow."""
     ranked = sorted(entries, key=lambda entry: (-entry[0], entry[1], entry[2]))
@@ -332,6 +337,16 @@
             return 0
         return len(self.records)
 
+    @property
+    def dropped(self):
+        if self.settings.dump:
+            return 0
+        return dropped_count(len(self.survivors))
+
+    @property
+    def cand_last_word(self):
+        return self.dropped << 8 | self.cand_last
+
 
 def last_row_of_cut(last_line, settings):
     return min((last_line + 6) >> 1, settings.cell_rows - 1)
@@ -433,6 +448,10 @@
     def cand_last(self):
         return self.frames[-1].cand_last if self.frames else 0
 
+    @property
+    def cand_dropped(self):
+        return self.frames[-1].dropped if self.frames else 0
+
 
 def run(beats, settings):
     """beats: (tuser, tlast, tdata); settings: one Settings per frame, in frame order."""
diff -ruN a/model/scenes.py b/model/scenes.py
--- a/model/scenes.py
+++ b/model/scenes.py
@@ -322,3 +322,21 @@
         x += uniform(rng, 30, 50)
     canvas.noise(rng, 4.0)
     return canvas.quantized()
+
+
+def disc_lattice(height, count, seed, radius=2.0):
+    """Red discs one every three cells in raster order, each a survivor of its own.
+
+    The shades vary, so that later discs also rank inside a full list and push out its last entry."""
+    rng = random.Random(seed)
+    canvas = Canvas(height, DARK)
+    places = [(column, row) for row in range(1, (height + 1) // 2 - 1, 3) for column in range(1, 127, 3)]
+    if count > len(places):
+        raise ValueError(f"{count} discs do not fit into {height} lines")
+    for column, row in places[:count]:
+        cx, cy = cell_center(column, row)
+        red = 150 + int(rng.random() * 106)
+        green = 60 + int(rng.random() * 40)
+        canvas.disc(cx, cy, radius, (red, green, 50))
+    canvas.noise(rng, 3.0)
+    return canvas.quantized()
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -45,6 +45,16 @@
     return image
 
 
+def red_squares(height, count):
+    """Squares of 3x3 red pixels every 6 pixels, in raster order."""
+    image = blank(height)
+    places = [(x, y) for y in range(2, height - 4, 6) for x in range(2, model.WIDTH - 4, 6)]
+    for x0, y0 in places[:count]:
+        for y in range(y0, y0 + 3):
+            image[y][x0:x0 + 3] = [RED] * 3
+    return image
+
+
 def sharp_disc(height, cx, cy, radius, color, background=BLACK):
     image = blank(height, background)
     for y in range(height):
@@ -383,6 +393,40 @@
     assert result.cand_last == 32
 
 
+def test_dropped_count():
+    assert [model.dropped_count(n) for n in (0, 1, 31, 32, 33, 34, 100, 286, 287, 288, 5000)] == \
+        [0, 0, 0, 0, 1, 2, 68, 254, 255, 255, 255]
+
+
+def test_dropped_survivors_of_a_frame():
+    settings = Settings(lines_m1=7, min_mag=16, score_thr=1)
+    image = red_squares(8, 42)
+    frame = model.run(frame_beats(image), [settings]).frames[0]
+    assert len(frame.survivors) == 40
+    assert (frame.cand_last, frame.dropped, frame.cand_last_word) == (32, 8, 0x0820)
+
+    few = model.run(frame_beats(red_squares(8, 20)), [settings]).frames[0]
+    assert 0 < len(few.survivors) < 32
+    assert (few.dropped, few.cand_last_word) == (0, len(few.survivors))
+
+    dump = model.run(frame_beats(image), [Settings(lines_m1=7, dump=1, min_mag=16)]).frames[0]
+    assert (dump.cand_last, dump.dropped) == (0, 0)
+    empty = model.run(frame_beats(blank(8)), [settings]).frames[0]
+    assert (empty.cand_last, empty.dropped) == (0, 0)
+
+
+def test_dropped_saturates():
+    image = red_squares(50, 400)
+    settings = Settings(lines_m1=49, min_mag=16, score_thr=1)
+    result = model.run(frame_beats(image) + frame_beats(image), [settings, Settings(lines_m1=49, dump=1)])
+    full, dump = result.frames
+    assert len(full.survivors) > 288
+    assert full.overflow and len(full.records) == 32
+    assert (full.cand_last, full.dropped, full.cand_last_word) == (32, 255, 0xFF20)
+    assert dump.dropped == 0
+    assert (result.cand_last, result.cand_dropped) == (0, 0)
+
+
 def test_settings_registers():
     reset = Settings()
     assert reset.registers() == (0x3F, 0x0060_7878, 0x000A_0A08, 0x40)
