diff -ruN a/model/fde_model/stall.py b/model/fde_model/stall.py
--- a/model/fde_model/stall.py
+++ b/model/fde_model/stall.py
@@ -0,0 +1,42 @@
+# decoder stall flag, STATUS[3] decoder_stalled, from release 1.3
+# Cycle n is the clk cycle between edges n and n + 1, and a list indexed by cycle holds the value in that cycle.
+# At the edge that ends cycle n the flag becomes 0 if the compute domain is in reset in cycle n, else 1 if cycle n
+# is a stall, else 0 if the compute side takes a settings transfer that carries a clear in cycle n, and else it
+# keeps its value. A stall in the cycle in which a clear is taken is therefore kept.
+
+
+def decoder_stall(dec_valid, dec_ready):
+    if len(dec_valid) != len(dec_ready):
+        raise ValueError("dec_valid and dec_ready differ in length")
+    return [1 if valid and not ready else 0 for valid, ready in zip(dec_valid, dec_ready)]
+
+
+def _cycles(cycles, count, name):
+    result = set(cycles)
+    for cycle in result:
+        if not 0 <= cycle < count:
+            raise ValueError(f"{name} cycle {cycle} lies outside cycles 0 to {count - 1}")
+    return result
+
+
+def stall_flag(dec_valid, dec_ready, clears=(), resets=(), initial=0):
+    """The flag in cycles 0 to N, from the pins' dec_valid and dec_ready in cycles 0 to N - 1.
+
+    clears are the cycles in which the compute side takes a settings transfer that carries a clear, resets the
+    cycles in which the compute domain is in reset, and initial the flag in cycle 0.
+    """
+    stalls = decoder_stall(dec_valid, dec_ready)
+    count = len(stalls)
+    clears = _cycles(clears, count, "clear")
+    resets = _cycles(resets, count, "reset")
+    flag = [1 if initial else 0]
+    for cycle in range(count):
+        if cycle in resets:
+            flag.append(0)
+        elif stalls[cycle]:
+            flag.append(1)
+        elif cycle in clears:
+            flag.append(0)
+        else:
+            flag.append(flag[-1])
+    return flag
diff -ruN a/model/test_stall.py b/model/test_stall.py
--- a/model/test_stall.py
+++ b/model/test_stall.py
@@ -0,0 +1,101 @@
+#!/usr/bin/env python3
+# The decoder stall flag of release 1.3 against cycle tables written from the interface chapter and against a
+# second statement of the rule. Run: python3 model/test_stall.py
+import random
+import sys
+import unittest
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parent))
+
+from fde_model import stall
+
+
+def bits(text):
+    return [int(c) for c in text.replace(" ", "")]
+
+
+# name, dec_valid, dec_ready, clear cycles, reset cycles, flag in cycle 0, expected flag in cycles 0 to N
+CASES = [
+    ("one stall sets the flag in the next cycle",
+     "001000", "000000", [], [], 0, "0001111"),
+    ("a transfer, or ready low without valid, is no stall",
+     "001100", "011111", [], [], 0, "0000000"),
+    ("ready that waits for valid stalls once",
+     "011000", "001000", [], [], 0, "0011111"),
+    ("a clear erases an earlier stall",
+     "1000000", "0000000", [4], [], 0, "01111000"),
+    ("a clear with no stall leaves the flag at 0",
+     "000000", "000000", [1, 4], [], 0, "0000000"),
+    ("a clear resets a flag set before cycle 0",
+     "0000", "0000", [0], [], 1, "10000"),
+    ("a stall in the cycle before the clear is erased",
+     "001000", "000000", [3], [], 0, "0001000"),
+    ("a stall in the clear's cycle is kept",
+     "000100", "000000", [3], [], 1, "1111111"),
+    ("a stall after the clear sets the flag again",
+     "0000100", "0000000", [3], [], 1, "11110111"),
+    ("merged clears in back-to-back cycles act as one",
+     "000000", "000000", [2, 3], [], 1, "1110000"),
+    ("the compute reset clears the flag",
+     "001000", "000000", [], [3], 1, "1111000"),
+    ("a stall in the last reset cycle does not count, one after it does",
+     "0011000", "0000000", [], [0, 1, 2], 1, "10001111"),
+    ("reset wins over a clear and a stall in its cycle",
+     "110010", "000000", [2], [2, 3], 0, "0110011"),
+    ("a stall kept through a clear then stays until the next clear",
+     "0100000000", "0000000000", [1, 8], [], 0, "00111111100"),
+]
+
+
+def closed_form(dec_valid, dec_ready, clears, resets, initial):
+    # the flag is 1 in cycle m when it was 1 in cycle 0 and no clear or reset came since, or when some stall s
+    # outside reset set it at the end of cycle s, with no reset and no clear from s + 1 up to cycle m - 1
+    stalls = [v and not r for v, r in zip(dec_valid, dec_ready)]
+    count = len(stalls)
+    result = []
+    for m in range(count + 1):
+        value = initial and not any(c in clears or c in resets for c in range(m))
+        for s in range(count):
+            if stalls[s] and s not in resets and s + 1 <= m \
+                    and not any(c in resets or c in clears for c in range(s + 1, m)):
+                value = True
+        result.append(1 if value else 0)
+    return result
+
+
+class StallFlag(unittest.TestCase):
+    def test_cases(self):
+        for name, valid, ready, clears, resets, initial, expected in CASES:
+            with self.subTest(name):
+                flag = stall.stall_flag(bits(valid), bits(ready), clears, resets, initial)
+                self.assertEqual(flag, bits(expected))
+
+    def test_random_against_closed_form(self):
+        rng = random.Random(13)
+        for trial in range(400):
+            count = rng.randint(1, 40)
+            valid = [rng.random() < 0.6 for _ in range(count)]
+            ready = [rng.random() < 0.7 for _ in range(count)]
+            clears = {c for c in range(count) if rng.random() < 0.15}
+            resets = set()
+            if rng.random() < 0.3:
+                start = rng.randrange(count)
+                resets = set(range(start, min(count, start + rng.randint(1, 6))))
+            initial = rng.randint(0, 1)
+            with self.subTest(trial=trial):
+                self.assertEqual(stall.stall_flag(valid, ready, clears, resets, initial),
+                                 closed_form(valid, ready, clears, resets, initial))
+
+    def test_arguments(self):
+        with self.assertRaises(ValueError):
+            stall.stall_flag([1, 0], [0])
+        with self.assertRaises(ValueError):
+            stall.stall_flag([1, 0], [0, 0], clears=[2])
+        with self.assertRaises(ValueError):
+            stall.stall_flag([1, 0], [0, 0], resets=[-1])
+        self.assertEqual(stall.stall_flag([], []), [0])
+
+
+if __name__ == "__main__":
+    unittest.main()
