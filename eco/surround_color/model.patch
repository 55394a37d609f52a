diff -ruN a/model/dewarp_model.py b/model/dewarp_model.py
--- a/model/dewarp_model.py
+++ b/model/dewarp_model.py
@@ -34,6 +34,8 @@
 WEIGHT_ONE = 1 << WEIGHT_BITS
 REFERENCE_LENS = (32640, 32640, 1572864, -188744, 15729)
 
+COLOR_MAX = (1 << 30) - 1
+
 WALK_FOUND = 0
 WALK_HULL = 1
 WALK_LIMIT = 2
@@ -127,11 +129,16 @@
     return np.stack([(words >> 20) & 0x3FF, (words >> 10) & 0x3FF, words & 0x3FF])
 
 
+def color_channels(color, dimensions):
+    """The three channels of a 30-bit color, shaped to broadcast over arrays of the given rank."""
+    return unpack(np.int64(color)).reshape((3,) + (1,) * dimensions)
+
+
 # ----------------------------------------------------------------------
 # Core sampler
 # ----------------------------------------------------------------------
 
-def core_values(calibration, image, rows_absent_from=LATTICE_SIZE):
+def core_values(calibration, image, rows_absent_from=LATTICE_SIZE, border_color=0):
     x0 = calibration.x >> 6
     fx = calibration.x & 63
     y0 = calibration.y >> 6
@@ -146,7 +153,10 @@
     bottom = p01 * (64 - fx) + p11 * fx
     mixed = top * (64 - fy) + bottom * fy
     value = np.minimum(1023, (mixed * calibration.gain + (1 << 21)) >> 22)
-    value = np.where(inside, value, 0)
+    present = inside & (calibration.gain > 0)
+    value = np.where(present, value, color_channels(border_color, 2))
+
+    # rows that an ended window left unsampled stay black
     value[:, rows_absent_from:, :] = 0
     return value
 
@@ -225,7 +235,7 @@
 class Samples:
     """Owning triangle and value of every grid sample (order-free definition)."""
 
-    def __init__(self, calibration, cores):
+    def __init__(self, calibration, cores, border_color=0):
         x, y = triangle_positions(calibration)
         self.area = edge_value(x[:, 0], y[:, 0], x[:, 1], y[:, 1], x[:, 2], y[:, 2])
 
@@ -266,10 +276,10 @@
         self.overlaps = [(int(k % GRID_SIZE), int(k // GRID_SIZE), sorted(int(t) for t in triangle[index == k]))
                          for k in np.nonzero(count > 1)[0]]
         self.strip = np.where(self.owner >= 0, self.owner // (2 * STRIPS), -1)
-        self.value = blend(calibration, cores, self.owner)
+        self.value = blend(calibration, cores, self.owner, border_color)
 
 
-def blend(calibration, cores, owner):
+def blend(calibration, cores, owner, border_color=0):
     """Barycentric value of each sample from the triangle given by owner (-1 or -2: absent)."""
     jj, ii = np.nonzero(owner >= 0)
     triangle = owner[jj, ii]
@@ -289,12 +299,13 @@
     share_a = (WEIGHT_ONE * weight_a) // divisor
     share_b = (WEIGHT_ONE * weight_b) // divisor
     share_c = WEIGHT_ONE - share_a - share_b
-    value = np.zeros((3, GRID_SIZE, GRID_SIZE), dtype=np.int64)
+    border = color_channels(border_color, 0)
+    value = np.zeros((3, GRID_SIZE, GRID_SIZE), dtype=np.int64) + border[:, None, None]
     for channel in range(3):
         colors = cores[channel][corner_rows, corner_columns]
         mixed = share_a * colors[:, 0] + share_b * colors[:, 1] + share_c * colors[:, 2]
         result = (mixed + WEIGHT_ONE // 2) >> WEIGHT_BITS
-        value[channel, jj, ii] = np.where(valid, result, 0)
+        value[channel, jj, ii] = np.where(valid, result, border[channel])
     return value
 
 
@@ -478,27 +489,29 @@
     return np.stack(out)
 
 
-def masked_samples(sample_values, sample_strip, base, tiles):
+def masked_samples(sample_values, sample_strip, base, tiles, border_color=0):
     masked = sample_values.copy()
     for tile_x, tile_y in tiles:
         rows = slice(TILE_SIZE * tile_y, TILE_SIZE * tile_y + TILE_SIZE)
         columns = slice(TILE_SIZE * tile_x, TILE_SIZE * tile_x + TILE_SIZE)
         strip = sample_strip[rows, columns]
         outside = (strip >= 0) & ((strip < base) | (strip + 1 > base + SPAN_ROWS - 1))
-        masked[:, rows, columns] = np.where(outside, 0, masked[:, rows, columns])
+        masked[:, rows, columns] = np.where(outside, color_channels(border_color, 2), masked[:, rows, columns])
     return masked
 
 
 class Frame:
     def __init__(self, calibration, image, lens=REFERENCE_LENS, rows_absent_from=LATTICE_SIZE,
-                 walk_values=False):
-        self.cores = core_values(calibration, image, rows_absent_from)
-        self.samples = Samples(calibration, self.cores)
+                 walk_values=False, border_color=0):
+        if not 0 <= border_color <= COLOR_MAX:
+            raise ValueError("a border color has 30 bits, got %#x" % border_color)
+        self.cores = core_values(calibration, image, rows_absent_from, border_color)
+        self.samples = Samples(calibration, self.cores, border_color)
         self.sample_values = self.samples.value
         self.sample_strip = self.samples.strip
         if walk_values:
             walks = TileWalks(calibration)
-            self.sample_values = blend(calibration, self.cores, walks.triangle)
+            self.sample_values = blend(calibration, self.cores, walks.triangle, border_color)
             self.sample_strip = np.where(walks.triangle >= 0, walks.triangle // (2 * STRIPS), -1)
         self.u, self.v, self.black = warp_sources(lens)
         self.span = SpanTrace(self.u, self.v, self.black, self.sample_strip)
@@ -507,9 +520,10 @@
         v = np.where(self.black, 0, self.v)
         channels = bilinear(self.sample_values, u, v)
         for row, tiles in self.span.partial.items():
-            masked = masked_samples(self.sample_values, self.sample_strip, self.span.base[row], tiles)
+            masked = masked_samples(self.sample_values, self.sample_strip, self.span.base[row], tiles,
+                                    border_color)
             channels[:, row, :] = bilinear(masked, u[row], v[row])
-        channels = np.where(self.black[None, :, :], 0, channels)
+        channels = np.where(self.black[None, :, :], color_channels(border_color, 2), channels)
         self.pixels = pack(channels).astype(np.uint32)
 
     def row_crcs(self):
@@ -550,6 +564,8 @@
                         help="window ended early: lattice rows from N on are absent")
     parser.add_argument("--walk-values", action="store_true",
                         help="take each sample's triangle from the walk instead of the ownership rule")
+    parser.add_argument("--border-color", type=lambda text: int(text, 0), default=0,
+                        help="BORDER_COLOR, the 30-bit color of absent cores, samples and pixels (default 0)")
     parser.add_argument("--crc", help="write the CRC-32 of each output row")
     parser.add_argument("--dump-frame", help="write every output pixel (debugging only)")
     parser.add_argument("--dump-cores", help="write every core value word")
@@ -561,7 +577,10 @@
     calibration = Calibration.from_file(arguments.calibration)
     image = test_image() if arguments.image == "test" else image_from_file(arguments.image)
     lens = parse_lens(arguments.lens)
-    frame = Frame(calibration, image, lens, arguments.rows_absent_from, arguments.walk_values)
+    if not 0 <= arguments.border_color <= COLOR_MAX:
+        parser.error("--border-color takes 30 bits")
+    frame = Frame(calibration, image, lens, arguments.rows_absent_from, arguments.walk_values,
+                  arguments.border_color)
     command = command_line()
 
     faults = calibration_faults(calibration, frame.samples)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -327,6 +327,63 @@
 
 
 # ----------------------------------------------------------------------
+# Border color
+# ----------------------------------------------------------------------
+
+BORDER_COLOR = (0x2B5 << 20) | (0x1A6 << 10) | 0x3C9
+
+
+def test_border_color_at_every_site():
+    image = model.test_image()
+    border = model.unpack(np.int64(BORDER_COLOR))
+
+    # absent cores: gain zero, a center left of the window; an ended window's rows stay black
+    gains = np.full((64, 64), 1024, dtype=np.int64)
+    gains[5, 7] = 0
+    offsets_x = np.zeros((64, 64), dtype=np.int64)
+    offsets_x[4, 0] = -256
+    calibration = model.Calibration(model.encode_entry(offsets_x, np.zeros_like(offsets_x), gains).reshape(-1))
+    plain = model.core_values(calibration, image, rows_absent_from=40)
+    cores = model.core_values(calibration, image, rows_absent_from=40, border_color=BORDER_COLOR)
+    assert (cores[:, 5, 7] == border).all() and (cores[:, 4, 0] == border).all()
+    assert (plain[:, 5, 7] == 0).all() and (plain[:, 4, 0] == 0).all()
+    assert (cores[:, 40:, :] == 0).all()
+    assert int((cores != plain).any(axis=0).sum()) == 2
+
+    # absent samples: outside the hull, in an invalid triangle, without a triangle from the walk
+    offsets_y = np.zeros((64, 64), dtype=np.int64)
+    offsets_y[1, 2] = 96
+    offsets_y[2, 2] = -256
+    offsets_y[2, 3] = -256
+    thin = flat_calibration(dy=offsets_y)
+    values = np.full((3, 64, 64), 500, dtype=np.int64)
+    samples = model.Samples(thin, values, BORDER_COLOR)
+    assert samples.owner[0, 0] == -1 and (samples.value[:, 0, 0] == border).all()
+    assert samples.owner[22, 11] == model.triangle_id(1, 2, 0) and (samples.value[:, 22, 11] == border).all()
+    assert (samples.value[:, 22, 12] == 500).all()
+    owner = np.full((256, 256), -1, dtype=np.int64)
+    assert (model.blend(thin, values, owner, BORDER_COLOR) == border[:, None, None]).all()
+
+    # a sample that the held span cuts off
+    strip = np.full((256, 256), 30, dtype=np.int64)
+    masked = model.masked_samples(np.zeros((3, 256, 256), dtype=np.int64), strip, 0, [(0, 0)], BORDER_COLOR)
+    assert (masked[:, :8, :8] == border[:, None, None]).all() and (masked[:, 8:, :] == 0).all()
+
+    # pixels outside the grid, black at the default color
+    lens = (65279 - 32 * 1023 + 1, 32640, 2097152, 0, 0)
+    colored = model.Frame(flat_calibration(), image, lens, border_color=BORDER_COLOR)
+    black = model.Frame(flat_calibration(), image, lens)
+    assert colored.pixels[511, 1023] == BORDER_COLOR and black.pixels[511, 1023] == 0
+    assert colored.pixels[511, 600] == black.pixels[511, 600] != 0
+    try:
+        model.Frame(flat_calibration(), image, lens, border_color=1 << 30)
+    except ValueError:
+        pass
+    else:
+        raise AssertionError("a color of 31 bits was taken")
+
+
+# ----------------------------------------------------------------------
 # Memory banks
 # ----------------------------------------------------------------------
 
