diff -ru a/model/fde_model/solver.py b/model/fde_model/solver.py
--- a/model/fde_model/solver.py	2026-12-22 21:37:25.824343938 +0000
+++ b/model/fde_model/solver.py	2026-12-22 21:38:57.943086980 +0000
@@ -264,6 +264,7 @@
         "aligned": aligned,
         "lags": lag_values,
         "levinson": recursion,
+        "order": recursion["order"],
         "final_taps": final,
         "binary_taps": binary,
         "responses": responses,
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-22 21:37:25.824482808 +0000
+++ b/model/gen_cases.py	2026-12-22 21:38:57.943360633 +0000
@@ -24,6 +24,10 @@
 NOISE_MAX = 0xFFFF_FFFF
 NOISE_ECHO = 0x0020_0000
 
+# full scale in every bin but a notch of zeros, which sends the first reflection coefficient close to one
+NOTCH_START = 200
+NOTCH_WIDTH = 17
+
 # two paths, the second one symbol late at 0.94 of the first, so that the recursion's error after
 # the first order lies on a rounding tie of the reciprocal unit's mantissa
 ECHO_GAIN = 0.5
@@ -41,6 +45,7 @@
     (0, 0, 1, 0),
     (4, 1, 1, 0),
     (5, 1, 1, NOISE_ECHO),
+    (6, 0, 1, 0),
 ]
 
 # solve case that each pool block is made realistic for
@@ -87,6 +92,7 @@
     for k in range(SYMBOLS):
         value = ECHO_GAIN * (1 - ECHO * np.exp(1j * (ECHO_PHASE - 2 * np.pi * k / SYMBOLS)))
         echo.append((sat(int(round(value.real * 32768)), 16), sat(int(round(value.imag * 32768)), 16)))
+    notch = [(0, 0) if 0 <= k - NOTCH_START < NOTCH_WIDTH else (32767, 32767) for k in range(SYMBOLS)]
     return [
         quantize_channel(np.fft.fft(first), 0.5),
         quantize_channel(np.fft.fft(second), 0.5),
@@ -94,6 +100,7 @@
         [(0, 0)] * SYMBOLS,
         sweep,
         echo,
+        notch,
     ]
 
 
@@ -203,8 +210,11 @@
 
     channels = make_channels()
     sets = [solver.default_set()]
+    orders = []
     for channel, modulation, feedback_enable, noise_variance in SOLVES:
-        sets.append(solver.solve(channels[channel], noise_variance, modulation, feedback_enable))
+        trace = solver.solve_trace(channels[channel], noise_variance, modulation, feedback_enable)
+        sets.append(trace["set"])
+        orders.append(trace["order"])
 
     pool = []
     for case in POOL_SOLVES:
@@ -229,13 +239,13 @@
     bin_words = [pack_complex(bins[2 * m:2 * m + 2], 12) for bins, _ in pool for m in range(PAIRS)]
     sample_words = [word for _, samples in pool for word in time_words(samples)]
     channel_words = [pack_complex(channel[2 * w:2 * w + 2], 16) for channel in channels for w in range(PAIRS)]
-    solve_words = [channel << 56 | (modulation | feedback_enable << 1) << 32 | noise_variance
-                   for channel, modulation, feedback_enable, noise_variance in SOLVES]
+    solve_words = [channel << 56 | order << 40 | (modulation | feedback_enable << 1) << 32 | noise_variance
+                   for (channel, modulation, feedback_enable, noise_variance), order in zip(SOLVES, orders)]
 
     write_hex(output / "bins.hex", bin_words, 12, f"{POOL} blocks of 256 bin pairs")
     write_hex(output / "times.hex", sample_words, 16, f"{POOL} blocks of 256 time pairs in engine order")
     write_hex(output / "channels.hex", channel_words, 16, f"{len(channels)} estimates of 256 words")
-    write_hex(output / "solves.hex", solve_words, 16, "channel, control and noise variance of each solve")
+    write_hex(output / "solves.hex", solve_words, 16, "channel, order, control and noise variance of each solve")
     write_hex(output / "products.hex", [w for block in products for w in block], 14,
               f"{len(sets)} sets by {POOL} blocks of 256 product pairs")
     write_hex(output / "llrs.hex", [w for block in llrs for w in block], 8,
--- a/tests/cases/README.rst	2026-12-22 21:37:25.825231650 +0000
+++ b/tests/cases/README.rst	2026-12-22 21:40:47.784835178 +0000
@@ -18,18 +18,20 @@
      - the matching time blocks in the engine's bit-reversed pair order, in the ``eng_time_data`` format
      - 4 x 256
    * - ``channels.hex``
-     - six channel estimates (two multipath channels, a flat channel with a null of power 2 at bin 100, an all-zero channel, a real channel whose magnitudes sweep from 2^-15 to 0.76 in steps of 2^(1/35), and a two-path channel whose second path arrives one symbol late at 0.94 of the first), in the ``est_data`` format
-     - 6 x 256
+     - seven channel estimates (two multipath channels, a flat channel with a null of power 2 at bin 100, an all-zero channel, a real channel whose magnitudes sweep from 2^-15 to 0.76 in steps of 2^(1/35), a two-path channel whose second path arrives one symbol late at 0.94 of the first, and a full-scale channel with a notch), in the ``est_data`` format
+     - 7 x 256
    * - ``solves.hex``
-     - one word per solve case: channel in bits 63 to 56, CONTROL in bits 33 and 32, NOISE_VARIANCE in bits 31 to 0
-     - 9
+     - one word per solve case: channel in bits 63 to 56, the expected ``solve_order`` in bits 43 to 40, CONTROL in bits 33 and 32, NOISE_VARIANCE in bits 31 to 0
+     - 10
    * - ``products.hex``
      - expected products of each set for each bin block, index (set x 4 + block) x 256 + pair
-     - 10 x 4 x 256
+     - 11 x 4 x 256
    * - ``llrs.hex``
      - expected ``dec_llr`` words of each set for each time block, index (set x 4 + block) x 224 + pair
-     - 10 x 4 x 224
+     - 11 x 4 x 224
 
-The solve cases are, in order: BPSK with feedback, QPSK with feedback, QPSK without feedback, the null channel with a noise variance of 0, the all-zero channel, the largest noise variance, the register reset values on the first multipath channel, the magnitude sweep in QPSK with a noise variance of 0, and the echo channel in QPSK with a noise variance of 2^21. The echo makes the spectrum of the reciprocals first-order, so the recursion's error after the first order is a rounding tie of the reciprocal unit's mantissa, and the tie decides the LLR scale.
+The solve cases are, in order: BPSK with feedback, QPSK with feedback, QPSK without feedback, the null channel with a noise variance of 0, the all-zero channel, the largest noise variance, the register reset values on the first multipath channel, the magnitude sweep in QPSK with a noise variance of 0, and the echo channel in QPSK with a noise variance of 2^21. The echo makes the spectrum of the reciprocals first-order, so the recursion's error after the first order is a rounding tie of the reciprocal unit's mantissa, and the tie decides the LLR scale. The last case is the notch channel in BPSK with a noise variance of 0. Every bin holds 32767 + 32767j except bins 200 to 216, which are 0, so the reciprocals of the notch are 2^13 times those elsewhere. Its first reflection coefficient has a squared magnitude of 0.989, its error after order 8 is 220 times the error floor, and its LLR scale saturates at 65535.
+
+The order that each solve's recursion reaches is taken from the model and written into its solve word. It is 0 for the case without feedback and 8 for every other case. No estimate can make the recursion stop short of order 8. The noise floor bounds the spread of the reciprocals to 2^13, so the prediction error of every order stays above 2^-13 of its starting value and every reflection coefficient stays below one, while the error floor is at most 2^-15 of the starting value. The stop rules are therefore exercised only by the model checks with constructed lags.
 
 The other files here are written by hand. ``floorplan_bad.json`` moves a coefficient bank off the north edge, turns it, and moves a decoder pin to the south edge; the floorplan check must fail on it (``make check-floorplan-bad``). The files in ``checks/`` are the bad inputs of the project's own checks, described in the checks' README.
