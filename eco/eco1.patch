diff --git a/model/make_cases.py b/model/make_cases.py
index 5d72469..22a0445 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -110,6 +110,26 @@ def random_pixel(rng, amplitude):
 
 # CASES
 
+# Pair j has the real ascending operand scale (the last pair 1) and a descending operand chosen so
+# that the products add up to C exactly. Every sample sits in the middle of its operand's LSB.
+def sum_pixel(re, im, scale):
+    shift = 16 - WIDTH
+    ascending = [scale] * 7 + [1]
+    descending = []
+    for target in (re, im):
+        coarse = target // scale
+        parts = [coarse // 7 + (index < coarse % 7) for index in range(7)]
+        descending.append(parts + [target - scale * coarse])
+
+    samples = [None] * model.SLOT_COUNT
+    for pair in range(8):
+        samples[7 - pair] = ((ascending[pair] << shift) + (1 << (shift - 1)), 1 << (shift - 1))
+        samples[8 + pair] = tuple((value[pair] << shift) + (1 << (shift - 1)) for value in descending)
+
+    assert model.pair_correlation(samples, WIDTH) == (re, im), f"no pixel found for C = ({re}, {im})"
+    return samples
+
+
 def case_workload():
     rng = random.Random(1001)
     stream = []
@@ -216,6 +236,12 @@ def case_phase():
                                   ((small // 3, small), (32767, -32768)), ((small, small), (-32768, 5000))):
         pixels.append([ascending] * 8 + [descending] * 8)
 
+    # Sums with a short or negative component. In the last two the fold leaves y at minus a power of
+    # two, which the normalization shifts one place further than a shift taken from |y| would, and
+    # that extra place changes phi by 1.
+    for re, im in ((8, 0), (0, -8), (-8, 5), (2, -1), (-1, 0), (0, 1), (58170, -65536), (-29085, 32768)):
+        pixels.append(sum_pixel(re, im, 256))
+
     while len(pixels) < model.PIXEL_COUNT:
         pixels.append(moving_pixel(rng.randint(100, 30000), rng.uniform(-0.6, 0.6), rng.uniform(-math.pi, math.pi)))
     stream = zone_beats(pixels)
@@ -234,12 +260,104 @@ def case_phase():
 
     text = ("Zone 0 holds uniform motion from -0.45 to 0.45 rad per slot, pixels at and beyond pi/8, "
             "weak echoes of amplitude 16, 256 and 1,024 moving at +0.002 and -0.002 rad per slot from sixteen start phases, "
-            "weak stationary pixels (I = 40, Q = 0), zero pixels, full-scale pixels, pixels whose correlation sum has a negative real part "
-            "and pixels whose sum is zero because only their descending half is strong. "
+            "weak stationary pixels (I = 40, Q = 0), zero pixels, full-scale pixels, pixels whose correlation sum has a negative real part, "
+            "pixels whose sum is zero because only their descending half is strong, "
+            "and pixels built for chosen sums, among them (8, 0), (0, -8) and two whose phi depends on how far "
+            "the normalization shifts minus a power of two. "
             "Zone 1 uses offsets four times the reset values and zone 2 extreme offsets, so theta wraps.")
     return stream, text
 
 
+# WEAK-ECHO GRID
+# The specification states its weak-echo figures for this grid of pure echoes.
+WEAK_START_PHASES = 4096
+WEAK_RATES = tuple(step / 10000 for step in range(20, 50)) + tuple(step / 1000 for step in range(5, 301))
+WEAK_AMPLITUDES = (tuple(range(16, 1024, 16)) + tuple(range(1024, 2048, 4)) + tuple(range(2048, 4096))
+                   + tuple(range(4096, 8192, 4)) + tuple(range(8192, 32767, 32)) + (32767,))
+WEAK_AMPLITUDE = 2943
+WEAK_ERROR = 0.015
+PHI_LSB = math.pi / 32768
+
+
+def grid_pixel(amplitude, rate, start):
+    return moving_pixel(amplitude, rate, 2 * math.pi * start / WEAK_START_PHASES)
+
+
+def weak_phase(samples, true_phi):
+    phi = model.phase_per_slot(*model.pair_correlation(samples, WIDTH))
+    error = phi * PHI_LSB - true_phi
+    assert phi != 0 and (phi > 0) == (true_phi > 0), f"phi = {phi} for phi_true = {true_phi}"
+    assert abs(error) <= WEAK_ERROR, f"phi = {phi} is {error:+.5f} rad per slot from phi_true = {true_phi}"
+    return phi
+
+
+def weak_error(amplitude, rate, start):
+    return abs(weak_phase(grid_pixel(amplitude, rate, start), rate) * PHI_LSB - rate)
+
+
+def case_weak():
+    slowest = WEAK_RATES[0]
+    fastest = WEAK_RATES[-1]
+    rng = random.Random(1009)
+    zones = []
+
+    # Zone 0: the threshold amplitude at the slowest rate, on the start phases with the smallest |phi|
+    echoes = []
+    for rate in (slowest, -slowest):
+        phis = [abs(weak_phase(grid_pixel(WEAK_AMPLITUDE, rate, start), rate)) for start in range(WEAK_START_PHASES)]
+        starts = sorted(range(WEAK_START_PHASES), key=lambda start: (phis[start], start))[:256]
+        echoes += [(WEAK_AMPLITUDE, rate, start) for start in sorted(starts)]
+    zones.append(echoes)
+
+    # Zone 1: the 16 amplitudes from the threshold at the fastest rate, on the start phases with the
+    # largest error
+    echoes = []
+    for amplitude in range(WEAK_AMPLITUDE, WEAK_AMPLITUDE + 16):
+        for rate in (fastest, -fastest):
+            errors = [weak_error(amplitude, rate, start) for start in range(WEAK_START_PHASES)]
+            starts = sorted(range(WEAK_START_PHASES), key=lambda start: (-errors[start], start))[:16]
+            echoes += [(amplitude, rate, start) for start in sorted(starts)]
+    zones.append(echoes)
+
+    # Zones 2 and 3: random grid points, first up to 4,095, then over every amplitude from the threshold
+    strong = [amplitude for amplitude in WEAK_AMPLITUDES if amplitude >= WEAK_AMPLITUDE]
+    for amplitudes in ([amplitude for amplitude in strong if amplitude < 4096], strong):
+        zones.append([(rng.choice(amplitudes), rng.choice((1, -1)) * rng.choice(WEAK_RATES), rng.randrange(WEAK_START_PHASES))
+                      for _ in range(model.PIXEL_COUNT)])
+
+    # Offsets of 2t + 97 half slots align the slots as the reset values do and turn the whole pixel
+    # by 56 phi on top. With the reset values a phi error would barely move the pixel, because the
+    # offsets sum to zero.
+    offsets = [2 * slot + 97 for slot in range(model.SLOT_COUNT)]
+    stream = [write_beat(slot, offsets[slot]) for slot in range(model.SLOT_COUNT)]
+    changes = []
+    largest = 0.0
+
+    for echoes in zones:
+        pixels = []
+        for amplitude, rate, start in echoes:
+            samples = grid_pixel(amplitude, rate, start)
+            phi = weak_phase(samples, rate)
+            largest = max(largest, abs(phi * PHI_LSB - rate))
+            pixel = model.compensated_pixel(samples, offsets, phi)
+            change = min(max(abs(a - b) for a, b in zip(pixel, model.compensated_pixel(samples, offsets, phi + step)))
+                         for step in (1, -1))
+            assert change > 0, f"phi +/- 1 leaves pixel {pixel} unchanged"
+            changes.append(change)
+            pixels.append(samples)
+        stream += zone_beats(pixels)
+
+    changes.sort()
+    text = (f"Pure echoes of the weak-echo grid ({WEAK_START_PHASES} start phases) at amplitudes from {WEAK_AMPLITUDE} up, with both signs. "
+            f"Zone 0 holds amplitude {WEAK_AMPLITUDE} at {slowest:g} rad per slot on the 256 start phases of each sign with the smallest |phi|. "
+            f"Zone 1 holds amplitudes {WEAK_AMPLITUDE} to {WEAK_AMPLITUDE + 15} at {fastest:g} rad per slot, each on the 16 start phases "
+            f"of each sign with the largest error. Zones 2 and 3 hold random grid points, with amplitudes up to 4095 and up to 32767. "
+            f"Every phi is nonzero, has the sign of the motion and lies within {WEAK_ERROR} rad per slot of it (largest {largest:.5f}). "
+            f"OFFSETt is 2t + 97, so a phi error of 1 LSB changes every pixel, by {changes[0]} to {changes[-1]} LSB "
+            f"(median {changes[len(changes) // 2]}) on its larger component.")
+    return stream, text
+
+
 def case_reset():
     rng = random.Random(1006)
     zones = [zone_beats(echo_zone(rng, 0.2, 1.0, 1.1 * zone)) for zone in range(4)]
@@ -336,6 +454,7 @@ CASES = {
     "gaps": case_gaps,
     "config": case_config,
     "phase": case_phase,
+    "weak": case_weak,
     "reset": case_reset,
     "malformed": case_malformed,
     "random": case_random,
diff --git a/model/mcc_model.py b/model/mcc_model.py
index a2dd42b..3005251 100644
--- a/model/mcc_model.py
+++ b/model/mcc_model.py
@@ -36,8 +36,12 @@ def reset_offsets():
 
 # PAIR CORRELATION
 
-def operand(sample, width):
-    return sample >> (16 - width)
+# Rounded operands are not the correlator's rule. They exist only to compare against truncation.
+def operand(sample, width, rounded=False):
+    shift = 16 - width
+    if rounded and shift > 0:
+        return min((sample + (1 << (shift - 1))) >> shift, (1 << (width - 1)) - 1)
+    return sample >> shift
 
 
 def round_product(value, drop):
@@ -46,7 +50,7 @@ def round_product(value, drop):
     return (value + (1 << (drop - 1))) >> drop
 
 
-def pair_correlation(samples, width):
+def pair_correlation(samples, width, rounded=False):
     assert 10 <= width <= 16, f"CORR_WIDTH = {width} outside 10 to 16"
     drop = 2 * width - 20
     sum_re = 0
@@ -55,10 +59,10 @@ def pair_correlation(samples, width):
     for j in range(8):
         descending_i, descending_q = samples[8 + j]
         ascending_i, ascending_q = samples[7 - j]
-        di = operand(descending_i, width)
-        dq = operand(descending_q, width)
-        ai = operand(ascending_i, width)
-        aq = operand(ascending_q, width)
+        di = operand(descending_i, width, rounded)
+        dq = operand(descending_q, width, rounded)
+        ai = operand(ascending_i, width, rounded)
+        aq = operand(ascending_q, width, rounded)
 
         re = round_product(di * ai + dq * aq, drop)
         im = round_product(dq * ai - di * aq, drop)
@@ -72,11 +76,30 @@ def pair_correlation(samples, width):
 
 # PHASE ESTIMATE
 
-def vector_angle(re, im):
+def leading_sign_bits(value, bits=26):
+    check(value, bits, "word")
+    return bits - (value if value >= 0 else ~value).bit_length()
+
+
+# The shift is the largest one that keeps both words in [-2^23, 2^23). It is 0 for x = 2^23, the fold
+# of C.re = -2^23, which already lies outside that range.
+def normalize_vector(x, y):
+    shift = max(min(leading_sign_bits(x), leading_sign_bits(y)) - 3, 0)
+    return x << shift, y << shift, shift
+
+
+def vector_angle(re, im, normalize=True):
     if re < 0:
         x, y, z = -re, -im, -32768
     else:
         x, y, z = re, im, 0
+    check(x, 26, "vectoring x")
+    check(y, 26, "vectoring y")
+
+    if normalize:
+        x, y, _ = normalize_vector(x, y)
+        check(x, 26, "vectoring x")
+        check(y, 26, "vectoring y")
 
     for i, step in enumerate(ANGLE_STEPS):
         if y >= 0:
@@ -89,10 +112,13 @@ def vector_angle(re, im):
     return wrap(z, 16)
 
 
-def phase_per_slot(re, im):
+# Release 1.0 vectors the folded sum unshifted, so normalize=False gives its phase.
+def phase_per_slot(re, im, normalize=True):
+    check(re, 24, "C.re")
+    check(im, 24, "C.im")
     if re == 0 and im == 0:
         return 0
-    angle = vector_angle(re, im)
+    angle = vector_angle(re, im, normalize)
     phi = (angle + 4) >> 3
     assert -4096 <= phi <= 4096, f"phi = {phi} outside -4096 to 4096"
     return phi
@@ -145,9 +171,7 @@ def compound(rotated):
 
 # PIXEL AND ZONE
 
-def pixel_value(samples, offsets, width=12):
-    re, im = pair_correlation(samples, width)
-    phi = phase_per_slot(re, im)
+def compensated_pixel(samples, offsets, phi):
     rotated = []
 
     for slot in range(SLOT_COUNT):
@@ -157,6 +181,11 @@ def pixel_value(samples, offsets, width=12):
     return compound(rotated)
 
 
+def pixel_value(samples, offsets, width=12):
+    re, im = pair_correlation(samples, width)
+    return compensated_pixel(samples, offsets, phase_per_slot(re, im))
+
+
 def unpack_beat(data):
     lanes = [(data >> (16 * lane)) & 0xFFFF for lane in range(4)]
     lanes = [lane - 0x10000 if lane & 0x8000 else lane for lane in lanes]
diff --git a/model/phase_sweep.py b/model/phase_sweep.py
new file mode 100644
index 0000000..fbee146
--- /dev/null
+++ b/model/phase_sweep.py
@@ -0,0 +1,211 @@
+import argparse
+import math
+import multiprocessing
+import random
+import time
+
+import numpy as np
+
+import make_cases
+import mcc_model as model
+
+WIDTH = make_cases.WIDTH
+OPERAND_SHIFT = 16 - WIDTH
+DROP = 2 * WIDTH - 20
+PHI_LSB = make_cases.PHI_LSB
+RULES = ("1.0", "1.1")
+
+# GRID
+START_PHASES = make_cases.WEAK_START_PHASES
+RATES = make_cases.WEAK_RATES
+AMPLITUDES = make_cases.WEAK_AMPLITUDES
+CHUNK = 32
+
+
+# VECTORIZED ARITHMETIC
+
+def operands(samples, rounded):
+    if rounded:
+        return np.minimum((samples + (1 << (OPERAND_SHIFT - 1))) >> OPERAND_SHIFT, (1 << (WIDTH - 1)) - 1)
+    return samples >> OPERAND_SHIFT
+
+
+def rounded_terms(terms):
+    if DROP == 0:
+        return terms
+    return (terms + (1 << (DROP - 1))) >> DROP
+
+
+# The start phase is the middle axis and the slot the last, as in make_cases.moving_pixel.
+def correlation_sums(amplitudes, rate, starts, rounded=False):
+    scale = np.asarray(amplitudes, dtype=np.float64)[:, None, None]
+    halves = []
+
+    for slots in (np.arange(8, 16), np.arange(7, -1, -1)):
+        angles = starts[:, None] + rate * slots[None, :]
+        for wave in (np.cos(angles), np.sin(angles)):
+            samples = np.rint(scale * wave).astype(np.int32)
+            halves.append(operands(samples, rounded))
+
+    di, dq, ai, aq = halves
+    re = rounded_terms(di * ai + dq * aq).sum(axis=-1, dtype=np.int32)
+    im = rounded_terms(dq * ai - di * aq).sum(axis=-1, dtype=np.int32)
+    return re, im
+
+
+def phases(re, im, normalize):
+    left = re < 0
+    x = np.where(left, -re, re).astype(np.int32)
+    y = np.where(left, -im, im).astype(np.int32)
+    z = np.where(left, -32768, 0).astype(np.int32)
+
+    # min(k(x), k(y)) is 26 minus the bit length of x OR y, with y inverted when negative
+    if normalize:
+        top = (x | np.where(y < 0, ~y, y)).astype(np.float64)
+        shift = np.maximum(23 - np.frexp(top)[1], 0).astype(np.int32)
+        x <<= shift
+        y <<= shift
+
+    # The mask is -1 where y < 0, and (v ^ mask) - mask negates v there
+    for i, step in enumerate(model.ANGLE_STEPS):
+        mask = y >> 31
+        step_x = ((y >> i) ^ mask) - mask
+        step_y = ((x >> i) ^ mask) - mask
+        x += step_x
+        y -= step_y
+        z += (step ^ mask) - mask
+
+    phi = ((((z + 32768) & 0xFFFF) - 32768) + 4) >> 3
+    return np.where((re == 0) & (im == 0), 0, phi)
+
+
+# AGREEMENT WITH THE MODEL
+
+def disagreements(re, im, phi, normalize):
+    found = []
+    for sum_re, sum_im, value in zip(re.ravel().tolist(), im.ravel().tolist(), phi.ravel().tolist()):
+        expected = model.phase_per_slot(sum_re, sum_im, normalize)
+        if value != expected:
+            found.append((sum_re, sum_im, value, expected))
+    return found
+
+
+def check_model(count, rounded, seed=1):
+    rng = random.Random(seed)
+    starts = 2 * math.pi * np.arange(START_PHASES) / START_PHASES
+
+    for _ in range(count):
+        amplitude = rng.choice(AMPLITUDES)
+        rate = rng.choice((1, -1)) * rng.choice(RATES)
+        start = rng.randrange(START_PHASES)
+        re, im = correlation_sums([amplitude], rate, starts, rounded)
+        samples = make_cases.grid_pixel(amplitude, rate, start)
+        expected = model.pair_correlation(samples, WIDTH, rounded)
+        assert (int(re[0, start]), int(im[0, start])) == expected, \
+            f"A = {amplitude}, rate {rate}, start {start}: C = ({re[0, start]}, {im[0, start]}), model {expected}"
+        for rule in RULES:
+            normalize = rule == "1.1"
+            found = disagreements(re[:, start], im[:, start], phases(re[:, start], im[:, start], normalize), normalize)
+            assert not found, f"release {rule}, A = {amplitude}, rate {rate}, start {start}: {found}"
+
+
+# ONE RATE OVER EVERY AMPLITUDE
+
+def measure(task):
+    rate, rounded = task
+    starts = 2 * math.pi * np.arange(START_PHASES) / START_PHASES
+    amplitudes = np.array(AMPLITUDES)
+    result = {}
+
+    for rule in RULES:
+        result[rule] = {"lost": np.zeros(len(amplitudes), np.int64), "reversed": np.zeros(len(amplitudes), np.int64),
+                        "error": np.zeros(len(amplitudes)), "worst": np.zeros(len(amplitudes), np.int64)}
+
+    for first in range(0, len(amplitudes), CHUNK):
+        chunk = slice(first, first + CHUNK)
+        re, im = correlation_sums(amplitudes[chunk], rate, starts, rounded)
+        for rule in RULES:
+            phi = phases(re, im, rule == "1.1")
+            signed = phi * np.sign(rate)
+            error = np.abs(phi * PHI_LSB - rate)
+            table = result[rule]
+            table["lost"][chunk] = (signed <= 0).sum(axis=1)
+            table["reversed"][chunk] = (signed < 0).sum(axis=1)
+            table["error"][chunk] = error.max(axis=1)
+            table["worst"][chunk] = error.argmax(axis=1)
+
+    return rate, result
+
+
+# THRESHOLDS
+
+def lowest_clean(counts):
+    failing = np.nonzero(counts.any(axis=0))[0]
+    if len(failing) == 0:
+        return 0
+    if failing[-1] == len(AMPLITUDES) - 1:
+        return None
+    return failing[-1] + 1
+
+
+def last_failure(counts, rates, index):
+    if index is None or index == 0:
+        return ""
+    rows = np.nonzero(counts[:, index - 1])[0]
+    return f"A = {AMPLITUDES[index - 1]} at " + ", ".join(f"{rates[row]:+g}" for row in rows[:4])
+
+
+def summary(label, tables, rates, rule):
+    lost = np.array([tables[rate][rule]["lost"] for rate in rates])
+    reversed_signs = np.array([tables[rate][rule]["reversed"] for rate in rates])
+    errors = np.array([tables[rate][rule]["error"] for rate in rates])
+    worst = np.array([tables[rate][rule]["worst"] for rate in rates])
+
+    sign_right = lowest_clean(lost)
+    never_reversed = lowest_clean(reversed_signs)
+    line = f"{label:>16}  {rule:>7}"
+    line += f"  {'-' if never_reversed is None else AMPLITUDES[never_reversed]:>14}"
+    line += f"  {'-' if sign_right is None else AMPLITUDES[sign_right]:>10}"
+
+    if sign_right is None:
+        return line
+    row, column = np.unravel_index(np.argmax(errors[:, sign_right:]), errors[:, sign_right:].shape)
+    column += sign_right
+    line += f"  {errors[row, column]:.5f} (A = {AMPLITUDES[column]}, rate {rates[row]:+g}, start {worst[row, column]})"
+    line += f"  last loss: {last_failure(lost, rates, sign_right)}"
+    return line
+
+
+# MAIN
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--rounded", action="store_true", help="round the operands instead of truncating them")
+    parser.add_argument("--processes", type=int, default=4)
+    args = parser.parse_args()
+
+    began = time.time()
+    check_model(200, args.rounded)
+
+    tasks = [(sign * rate, args.rounded) for rate in RATES for sign in (1, -1)]
+    with multiprocessing.Pool(args.processes) as pool:
+        tables = dict(pool.imap_unordered(measure, tasks))
+
+    operands_kind = "rounded" if args.rounded else "truncated"
+    print(f"CORR_WIDTH {WIDTH}, {operands_kind} operands, {START_PHASES} start phases, "
+          f"{len(RATES)} rates from {RATES[0]} to {RATES[-1]} with both signs, "
+          f"{len(AMPLITUDES)} amplitudes from {AMPLITUDES[0]} to {AMPLITUDES[-1]}, "
+          f"{len(tasks) * len(AMPLITUDES) * START_PHASES:.4g} echoes, {time.time() - began:.0f} s")
+    print("amplitudes in 16-bit sample LSB, error is the largest |phi - phi_true| in rad per slot from sign-right up")
+    print(f"{'|phi_true|':>16}  {'release':>7}  {'never reversed':>14}  {'sign right':>10}  error")
+
+    bands = ((RATES[0], RATES[-1]), (RATES[0], 0.1), (RATES[0], 0.0025), (0.003, RATES[-1]), (0.01, RATES[-1]),
+             (0.1, RATES[-1]))
+    for low, high in bands:
+        rates = [sign * rate for rate in RATES if low <= rate <= high for sign in (1, -1)]
+        for rule in RULES:
+            print(summary(f"{low:g} to {high:g}", tables, rates, rule))
+
+
+if __name__ == "__main__":
+    main()
diff --git a/model/test_model.py b/model/test_model.py
index 1994710..77c96a3 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -3,11 +3,15 @@ import filecmp
 import io
 import math
 import pathlib
+import random
 import tempfile
 import unittest
 
+import numpy as np
+
 import make_cases
 import mcc_model as model
+import phase_sweep
 
 RESET_OFFSETS = model.reset_offsets()
 
@@ -136,6 +140,212 @@ class Arithmetic(unittest.TestCase):
             model.compound([(1 << 17, 0)] * 16)
 
 
+class Normalization(unittest.TestCase):
+
+    FULL = 1 << 23
+    TOP = FULL - 1
+
+    def fold(self, re, im):
+        return (-re, -im) if re < 0 else (re, im)
+
+    def largest_shift(self, x, y, shift):
+        def inside(value):
+            return -self.FULL <= value < self.FULL
+
+        fits = inside(x << shift) and inside(y << shift)
+        wider = inside(x << (shift + 1)) and inside(y << (shift + 1))
+        return (fits or shift == 0) and not wider
+
+    def assert_normalized(self, re, im):
+        x0, y0 = self.fold(re, im)
+        x, y, shift = model.normalize_vector(x0, y0)
+        self.assertEqual((x, y), (x0 << shift, y0 << shift))
+        self.assertTrue(0 <= shift <= 23)
+        self.assertTrue(self.largest_shift(x0, y0, shift), f"C = ({re}, {im}): s = {shift}")
+        self.assertTrue(abs(x) <= self.FULL and abs(y) <= self.FULL, f"C = ({re}, {im}): ({x}, {y})")
+        return shift
+
+    def angle_error(self, re, im):
+        angle = model.vector_angle(re, im)
+        return abs(model.wrap(round(angle - binary_angle(math.atan2(im, re))), 16))
+
+    def test_zero_sum_comes_first(self):
+        self.assertEqual(model.phase_per_slot(0, 0), 0)
+        self.assertEqual(model.phase_per_slot(0, 0, normalize=False), 0)
+
+    def test_leading_sign_bits(self):
+        for value, count in ((0, 26), (-1, 26), (1, 25), (-2, 25), (8, 22), (-8, 23), (1 << 22, 3), (-(1 << 22), 4),
+                             (self.FULL, 2), (-self.FULL, 3), ((1 << 24) - 1, 2), ((1 << 25) - 1, 1), (-(1 << 25), 1)):
+            self.assertEqual(model.leading_sign_bits(value), count, f"k({value})")
+
+        # k - 1 is the leading-zero count of bits 25 to 1 of v XOR (v << 1)
+        values = {sign * ((1 << size) + offset) for size in range(25) for offset in (-1, 0, 1) for sign in (1, -1)}
+        for value in values - {1 << 25, -(1 << 25) - 1}:
+            word = value & ((1 << 26) - 1)
+            changes = ((word ^ (word << 1)) >> 1) & ((1 << 25) - 1)
+            self.assertEqual(model.leading_sign_bits(value) - 1, 25 - changes.bit_length(), f"k({value})")
+
+    def test_examples(self):
+        self.assertEqual(model.normalize_vector(8, 0), (1 << 22, 0, 19))
+        self.assertEqual(model.vector_angle(8, 0), 1)
+        self.assertEqual(model.phase_per_slot(8, 0), 0)
+        self.assertEqual(model.vector_angle(8, 0, normalize=False), 805)
+        self.assertEqual(model.phase_per_slot(8, 0, normalize=False), 101)
+
+        # 26-bit -8 is 23 ones, then 000
+        self.assertEqual(model.normalize_vector(0, -8), (0, -self.FULL, 20))
+        self.assertEqual(model.vector_angle(0, -8), -16383)
+        self.assertEqual(model.phase_per_slot(0, -8), -2048)
+        self.assertEqual(model.phase_per_slot(0, -8, normalize=False), -1947)
+
+        # The fold of C.re = -2^23 is 2^23, already outside [-2^23, 2^23)
+        self.assertEqual(model.normalize_vector(self.FULL, 0), (self.FULL, 0, 0))
+        self.assertEqual(model.vector_angle(-self.FULL, 0), -32767)
+        self.assertEqual(model.phase_per_slot(-self.FULL, 0), -4096)
+
+        # atan(-1/2) is -4836 LSB
+        self.assertEqual(model.normalize_vector(2, -1), (1 << 22, -(1 << 21), 21))
+        self.assertEqual(model.vector_angle(2, -1), -4835)
+        self.assertEqual(model.vector_angle(2, -1, normalize=False), 1797)
+
+    def test_shift_range(self):
+        self.assertEqual(self.assert_normalized(0, -1), 23)
+        self.assertEqual(self.assert_normalized(0, 1), 22)
+        self.assertEqual(self.assert_normalized(1, 0), 22)
+        self.assertEqual(self.assert_normalized(-1, 0), 22)
+        self.assertEqual(self.assert_normalized(1 << 22, 0), 0)
+        self.assertEqual(self.assert_normalized(-(1 << 22), 0), 0)
+        self.assertEqual(self.assert_normalized(1 - (1 << 22), 0), 1)
+        self.assertEqual(self.assert_normalized(0, -(1 << 22)), 1)
+        self.assertEqual(self.assert_normalized(0, 1 << 22), 0)
+
+    def test_full_scale_on_each_component_and_both(self):
+        for re, im in ((self.TOP, 0), (-self.FULL, 0), (0, self.TOP), (0, -self.FULL), (self.TOP, self.TOP),
+                       (-self.FULL, -self.FULL), (self.TOP, -self.FULL), (-self.FULL, self.TOP), (self.TOP, 1),
+                       (-self.FULL, -1), (1, -self.FULL), (-1, self.TOP), (-self.TOP, -self.TOP)):
+            self.assertEqual(self.assert_normalized(re, im), 0, f"C = ({re}, {im})")
+            self.assertLessEqual(self.angle_error(re, im), 4, f"C = ({re}, {im})")
+        self.assertEqual(model.phase_per_slot(self.TOP, self.TOP), 1024)
+        self.assertEqual(model.phase_per_slot(-self.FULL, -self.FULL), -3072)
+
+    def test_each_fold(self):
+        # z starts at -32768 for C.re < 0, so angles near +pi come out near -pi before wrapping
+        self.assertEqual(model.vector_angle(-8, 0), -32767)
+        self.assertEqual(model.vector_angle(-8, 0, normalize=False), -31963)
+        self.assertEqual(model.vector_angle(-8, 5), 26943)
+        self.assertEqual(model.vector_angle(-8, -5), -26943)
+        self.assertEqual(model.vector_angle(0, 5), 16383)
+        self.assertEqual(model.vector_angle(0, -5), -16383)
+        for re, im in ((-1, 0), (-1, 1), (-1, -1), (1, 1), (1, -1), (0, 1), (0, -1), (-3, 1000), (-3, -1000),
+                       (-(1 << 22), 1), (-self.FULL, self.TOP), (5, -self.FULL), (-5, -self.FULL)):
+            self.assert_normalized(re, im)
+            self.assertLessEqual(self.angle_error(re, im), 4, f"C = ({re}, {im})")
+
+    def test_powers_of_two_and_their_negatives(self):
+        for size in range(24):
+            for magnitude in (1 << size, (1 << size) - 1, (1 << size) + 1):
+                for value in (magnitude, -magnitude):
+                    if not -self.FULL <= value < self.FULL or value == 0:
+                        continue
+                    for re, im in ((value, 0), (0, value), (value, value), (value, -value), (value, 1), (-1, value)):
+                        if not -self.FULL <= im < self.FULL:
+                            continue
+                        self.assert_normalized(re, im)
+                        self.assertLessEqual(self.angle_error(re, im), 4, f"C = ({re}, {im})")
+
+    def test_dense_sweep_stays_within_26_bits(self):
+        magnitudes = sorted({value for size in range(24) for value in ((1 << size) - 1, 1 << size, 3 << size >> 1, 5 << size >> 2)
+                             if 0 < value <= self.FULL})
+        worst = 0
+        worst_unshifted = 0
+
+        # vector_angle checks x and y against 26 bits after the fold, after the shift and after every step
+        for magnitude in magnitudes:
+            for step in range(360):
+                direction = 2 * math.pi * step / 360
+                re = max(-self.FULL, min(self.TOP, round(magnitude * math.cos(direction))))
+                im = max(-self.FULL, min(self.TOP, round(magnitude * math.sin(direction))))
+                if re == 0 and im == 0:
+                    continue
+                self.assert_normalized(re, im)
+                worst = max(worst, self.angle_error(re, im))
+                unshifted = model.vector_angle(re, im, normalize=False)
+                worst_unshifted = max(worst_unshifted, abs(model.wrap(round(unshifted - binary_angle(math.atan2(im, re))), 16)))
+
+        print(f"\nvectoring over {len(magnitudes)} magnitudes and 360 directions: largest angle error {worst} LSB, "
+              f"{worst_unshifted} LSB unshifted")
+        self.assertLessEqual(worst, 4)
+
+    def test_bad_inputs_are_caught(self):
+        with self.assertRaises(AssertionError):
+            model.vector_angle(1 << 25, 0, normalize=False)
+        with self.assertRaises(AssertionError):
+            model.phase_per_slot(self.FULL, 0)
+        with self.assertRaises(AssertionError):
+            model.phase_per_slot(0, -self.FULL - 1)
+        with self.assertRaises(AssertionError):
+            model.leading_sign_bits(1 << 25)
+
+        # One shift too few or too many
+        self.assertFalse(self.largest_shift(8, 0, 18))
+        self.assertFalse(self.largest_shift(8, 0, 20))
+        self.assertFalse(self.largest_shift(0, -8, 21))
+        self.assertFalse(self.largest_shift(self.FULL, 0, 1))
+
+
+class WeakEchoCase(unittest.TestCase):
+
+    LOST_START = 3574                   # every operand (32, -33)
+
+    def test_grid_points_from_the_threshold_pass(self):
+        rng = random.Random(1010)
+        strong = [amplitude for amplitude in make_cases.WEAK_AMPLITUDES if amplitude >= make_cases.WEAK_AMPLITUDE]
+
+        for _ in range(300):
+            rate = rng.choice((1, -1)) * rng.choice(make_cases.WEAK_RATES)
+            samples = make_cases.grid_pixel(rng.choice(strong), rate, rng.randrange(make_cases.WEAK_START_PHASES))
+            self.assertEqual(make_cases.weak_phase(samples, rate) > 0, rate > 0)
+
+    def test_lost_sign_fails(self):
+        # Every operand stays the same, so C.im = 0, one LSB below the threshold
+        with self.assertRaises(AssertionError):
+            make_cases.weak_phase(make_cases.grid_pixel(make_cases.WEAK_AMPLITUDE - 1, 0.002, self.LOST_START), 0.002)
+
+        # Operands (31, 25) in every slot, so C = (12688, 0)
+        samples = make_cases.moving_pixel(2592, 0.002, 2 * math.pi * 434 / 4096)
+        self.assertEqual(model.pair_correlation(samples, make_cases.WIDTH), (12688, 0))
+        with self.assertRaises(AssertionError):
+            make_cases.weak_phase(samples, 0.002)
+
+    def test_large_error_fails(self):
+        # Off the grid and below the threshold, 0.01667 rad per slot from the motion
+        samples = make_cases.moving_pixel(2660, -0.3, 2 * math.pi * 7766 / 16384)
+        with self.assertRaises(AssertionError):
+            make_cases.weak_phase(samples, -0.3)
+
+
+class SweepArithmetic(unittest.TestCase):
+
+    def test_vectorized_phase_matches_the_model(self):
+        values = {sign * ((1 << size) + offset) for size in range(23) for offset in (-1, 0, 1) for sign in (1, -1)}
+        values = sorted(values | {(1 << 23) - 1, -(1 << 23)})
+        re = np.array([value for value in values for _ in values], dtype=np.int32)
+        im = np.array([value for _ in values for value in values], dtype=np.int32)
+
+        for normalize in (False, True):
+            self.assertEqual(phase_sweep.disagreements(re, im, phase_sweep.phases(re, im, normalize), normalize), [])
+
+    def test_disagreement_is_reported(self):
+        re = np.array([2, 8], dtype=np.int32)
+        im = np.array([-1, 0], dtype=np.int32)
+        found = phase_sweep.disagreements(re, im, phase_sweep.phases(re, im, False), True)
+        self.assertEqual(found, [(2, -1, 225, -604), (8, 0, 101, 0)])
+
+    def test_correlation_sums_match_the_model(self):
+        phase_sweep.check_model(100, rounded=False)
+        phase_sweep.check_model(20, rounded=True)
+
+
 class InputRules(unittest.TestCase):
 
     def test_zone_and_status(self):
diff --git a/rtl/mcc_phase.v b/rtl/mcc_phase.v
index a2041e3..c7a8497 100644
--- a/rtl/mcc_phase.v
+++ b/rtl/mcc_phase.v
@@ -23,6 +23,7 @@ module mcc_phase (
 );
 
     localparam [3:0] LAST_STEP = 4'd12;
+    localparam [3:0] NORMAL_STEP = 4'd15;
 
     // ZONE
     reg        waiting;                 // a completed zone not yet started
@@ -89,6 +90,7 @@ module mcc_phase (
             4'd9: angle_step = 16'd20;
             4'd10: angle_step = 16'd10;
             4'd11: angle_step = 16'd5;
+            NORMAL_STEP: angle_step = 16'd0;
             default: angle_step = 16'd3;
         endcase
     endfunction
@@ -98,6 +100,37 @@ module mcc_phase (
         phase_per_slot = {angle[15], angle[15:3]} + {13'd0, angle[2]};
     endfunction
 
+    // The shift is found by halving, so that its depth grows with the log of the width rather than with
+    // the width, as a priority chain over the bits would.
+    function [4:0] normal_shift;
+        input [24:0] change;            // bit i set where x or y differs between bits i + 1 and i
+        reg   [31:0] word;
+        reg   [15:0] half;
+        reg   [7:0]  quarter;
+        reg   [3:0]  eighth;
+        reg   [1:0]  sixteenth;
+        reg   [4:0]  position;
+        begin
+            word = {9'd0, change[22:0]};
+            position[4] = |word[31:16];
+            half = position[4] ? word[31:16] : word[15:0];
+            position[3] = |half[15:8];
+            quarter = position[3] ? half[15:8] : half[7:0];
+            position[2] = |quarter[7:4];
+            eighth = position[2] ? quarter[7:4] : quarter[3:0];
+            position[1] = |eighth[3:2];
+            sixteenth = position[1] ? eighth[3:2] : eighth[1:0];
+            position[0] = sixteenth[1];
+            if (change[24:23] != 2'b00) begin
+                normal_shift = 5'd0;
+            end else if (word == 32'd0) begin
+                normal_shift = 5'd23;
+            end else begin
+                normal_shift = 5'd22 - position;
+            end
+        end
+    endfunction
+
     // CLOCK GATE
     mcc_clock_gate u_gate (
         .clk         (clk),
@@ -124,8 +157,9 @@ module mcc_phase (
             job_sum0 <= 1'b0;
         end else begin
             busy <= start_job | (busy & ~last_step);
+            // A job starts with the normalization cycle, step 15, which wraps to step 0.
             if (start_job) begin
-                step <= 4'd0;
+                step <= NORMAL_STEP;
                 job_sum0 <= start_sum0;
             end else if (busy) begin
                 step <= step + 4'd1;
@@ -238,8 +272,22 @@ module mcc_phase (
             wire [13:0] phi_up = phase_per_slot(next_z + 16'd1);
             wire [13:0] phi_down = phase_per_slot(next_z - 16'd1);
 
+            // Redundant sign bits are counted as leading zeros of v ^ (v << 1), so a negative y needs
+            // no negation.
+            wire [24:0] sign_change = (x[25:1] ^ x[24:0]) | (y[25:1] ^ y[24:0]);
+            wire [4:0]  shift = normal_shift(sign_change);
+
             always @(posedge engine_clk) begin
-                if (start_job) begin
+                if (step == NORMAL_STEP) begin
+                    // Bits 25 and 24 enter the shifter as zeros for x, which is never negative after
+                    // the fold, and as y[25] & y[24] for y, whose top bits are equal. Taken straight
+                    // from the register, each would reach its own flop through muxes alone, and
+                    // synthesis would make those enable flops with new names. z holds because the
+                    // angle of step 15 is 0.
+                    x <= {2'b00, x[23:0]} << shift;
+                    y <= {{2{y[25] & y[24]}}, y[23:0]} << shift;
+                    z <= next_z;
+                end else if (start_job) begin
                     zero <= (sum_re == 24'd0) & (sum_im == 24'd0);
                     x <= start_x;
                     y <= start_y;
diff --git a/tb/bistre_mcc_tb.sv b/tb/bistre_mcc_tb.sv
index e192f90..e5c7320 100644
--- a/tb/bistre_mcc_tb.sv
+++ b/tb/bistre_mcc_tb.sv
@@ -76,6 +76,7 @@ module bistre_mcc_tb;
   // RUN SETTINGS
   string test_name = "workload";
   string case_name = "";
+  string case_folder = "tests/cases/";
   string fault_name = "";
   int    seed = 0;
   int    stall = 0;
@@ -219,10 +220,13 @@ module bistre_mcc_tb;
     end
     for (int s = 0; s < 16; s++)
       shadow[s] = 8'(2 * s - 15);
+    case_zones = 0;
+    plain_zones.delete();
+    reply_index = 0;
 
-    $readmemh({"tests/cases/", name, ".stim"}, stimulus);
-    $readmemh({"tests/cases/", name, ".pix"}, pixel_lines);
-    $readmemh({"tests/cases/", name, ".rep"}, reply_lines);
+    $readmemh({case_folder, name, ".stim"}, stimulus);
+    $readmemh({case_folder, name, ".pix"}, pixel_lines);
+    $readmemh({case_folder, name, ".rep"}, reply_lines);
 
     // Stimulus
     stimulus_end = -1;
@@ -230,7 +234,7 @@ module bistre_mcc_tb;
       if (stimulus[i][95:88] == OP_END)
         stimulus_end = i;
     if (stimulus_end < 0)
-      fatal({"tests/cases/", name, ".stim is missing or has no end marker"});
+      fatal({case_folder, name, ".stim is missing or has no end marker"});
 
     // Zones and the offsets that apply to them
     for (int i = 0; i < stimulus_end; i++) begin
@@ -897,6 +901,13 @@ module bistre_mcc_tb;
     $display("FIGURE zone_latency %0d", latency_max);
   endtask
 
+  // The weak-echo case follows from a reset of its own and writes its own offsets
+  task automatic run_phase();
+    run_stream();
+    case_name = "weak";
+    run_stream();
+  endtask
+
   task automatic run_reset();
     int             beats;
     bit             jump;
@@ -1066,6 +1077,7 @@ module bistre_mcc_tb;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("stall=%d", stall));
     void'($value$plusargs("fault=%s", fault_name));
+    void'($value$plusargs("cases=%s", case_folder));
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
     case_name = test_name;
@@ -1116,6 +1128,7 @@ module bistre_mcc_tb;
 
     case (test_name)
       "workload": run_workload();
+      "phase": run_phase();
       "reset": run_reset();
       "bist", "bist_fault": run_bist();
       "random": run_random();
