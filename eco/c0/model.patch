--- a/model/fhrx_ref.py
+++ b/model/fhrx_ref.py
@@ -28,8 +28,13 @@
     return value - (1 << bits) if value >> (bits - 1) else value
 
 
+# The C0 stepping clamps symmetrically, so -32768 itself is clamped to -32767.
+SAT_MIN = -32767
+SAT_MAX = 32767
+
+
 def sat16(value):
-    return max(-32768, min(32767, value))
+    return max(SAT_MIN, min(SAT_MAX, value))
 
 
 def group(beam, prb):
@@ -432,10 +437,10 @@
 def main(argv=None):
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("command", choices=["cases"])
-    parser.add_argument("--out", default="tests/cases")
+    parser.add_argument("--out", default="build/cases_c0")
     parser.add_argument("--seed", type=int, default=1)
     args = parser.parse_args(argv)
-    command = f"model/fhrx_ref.py cases --seed {args.seed}"
+    command = f"model/fhrx_ref.py cases --seed {args.seed}, C0 stepping"
     for name, build in CASES.items():
         rng = random.Random(f"{args.seed}:{name}")
         beats, tiles, malformed, discarded = write_case(name, build(rng), args.out, command)
--- a/model/test_fhrx_ref.py
+++ b/model/test_fhrx_ref.py
@@ -23,13 +23,101 @@
     assert saturated
 
     expanded, saturated = ref.expand(single_re(15, 0, -256, 0))
-    assert expanded & 0xFFFF == 0x8000
+    assert expanded & 0xFFFF == 0x8001
     assert saturated
 
-    # -256 x 2^7 is exactly -32768, so it is not clamped
+    # -256 x 2^7 is exactly -32768, which C0 clamps to -32767
     expanded, saturated = ref.expand(single_re(7, 0, -256, 0))
-    assert expanded & 0xFFFF == 0x8000
+    assert expanded & 0xFFFF == 0x8001
+    assert saturated
+
+    # e = 8: -256 and 255 overflow both ways
+    expanded, saturated = ref.expand(single_re(8, 0, -256, 255))
+    assert expanded & 0xFFFFFFFF == 0x7FFF8001
+    assert saturated
+
+
+# C0 clamp
+
+def test_exactly_minus_32768_is_clamped_at_every_exponent():
+    for exponent in range(7, 16):
+        mantissa = -(1 << (15 - exponent))
+        assert mantissa << exponent == -32768
+        for re in (0, 5, 11):
+            for quadrature in (False, True):
+                raw = single_re(exponent, re, 0 if quadrature else mantissa, mantissa if quadrature else 0)
+                expanded, saturated = ref.expand(raw)
+                assert saturated, (exponent, re, quadrature)
+                assert ref.expanded_value(expanded, re, quadrature) == -32767
+                assert expanded == 0x8001 << (32 * re + 16 * int(quadrature))
+
+
+def test_one_step_above_minus_32768_is_not_clamped():
+    for exponent in range(7, 16):
+        mantissa = 1 - (1 << (15 - exponent))
+        expanded, saturated = ref.expand(single_re(exponent, 3, mantissa, mantissa))
+        assert not saturated
+        assert ref.expanded_value(expanded, 3, False) == mantissa << exponent
+        assert ref.expanded_value(expanded, 3, True) == mantissa << exponent
+
+
+def test_negative_overflow():
+    for exponent in range(7, 16):
+        mantissa = -(1 << (15 - exponent)) - 1
+        if mantissa < -256:
+            continue
+        for quadrature in (False, True):
+            raw = single_re(exponent, 7, 0 if quadrature else mantissa, mantissa if quadrature else 0)
+            expanded, saturated = ref.expand(raw)
+            assert saturated
+            assert ref.expanded_value(expanded, 7, quadrature) == -32767
+    expanded, saturated = ref.expand(single_re(15, 2, -256, -256))
+    assert saturated and expanded == 0x80018001 << 64
+
+
+def test_positive_overflow():
+    for exponent in range(8, 16):
+        mantissa = 1 << (15 - exponent)
+        for quadrature in (False, True):
+            raw = single_re(exponent, 9, 0 if quadrature else mantissa, mantissa if quadrature else 0)
+            expanded, saturated = ref.expand(raw)
+            assert saturated
+            assert ref.expanded_value(expanded, 9, quadrature) == 32767
+
+    # 255 x 2^7 = 32640 fits
+    expanded, saturated = ref.expand(single_re(7, 9, 255, 255))
     assert not saturated
+    assert ref.expanded_value(expanded, 9, False) == 32640
+
+
+def test_every_product_against_b0():
+    # a C0 value is B0's with bit 0 set where B0 gives 0x8000, and 0x8000 never appears
+    for exponent in range(16):
+        for mantissa in range(-256, 256):
+            product = mantissa << exponent
+            b0 = max(-32768, min(32767, product))
+            b0_saturated = b0 != product
+            expanded, saturated = ref.expand(single_re(exponent, 4, mantissa, 0))
+            value = (expanded >> 128) & 0xFFFF
+            assert value != 0x8000
+            assert value == ((b0 & 0xFFFF) | 1 if b0 == -32768 else b0 & 0xFFFF)
+            assert saturated == (b0_saturated or product == -32768)
+            assert saturated == (product < -32767 or product > 32767)
+
+
+def test_saturated_records_count_once():
+    # three records: two exact -32768 values, one value just inside, one overflow on I and Q
+    rng = random.Random(71)
+    masks = [0] * ref.PRBS
+    masks[1] = 0b111
+    records = [single_re(9, 0, -64, 0) | single_re(9, 11, 0, -64),
+               single_re(9, 6, -63, 63),
+               single_re(12, 1, 100, -100)]
+    outcome = ref.run(ref.well_formed(rng, masks, records))
+    tile = outcome.tiles[0]
+    assert tile.saturated_count() == 2
+    assert outcome.counters.saturated == 2
+    assert tile.read(0, 1) == 0x8001 | 0x8001 << (32 * 11 + 16)
 
 
 def test_record_bit_positions():
@@ -307,7 +395,7 @@
     ref.main(["cases", "--out", str(tmp_path)])
     for name, build in ref.CASES.items():
         text = (tmp_path / f"{name}.beats.hex").read_text()
-        assert text.startswith("// generated by model/fhrx_ref.py cases --seed 1\n")
+        assert text.startswith("// generated by model/fhrx_ref.py cases --seed 1, C0 stepping\n")
         beats = read_beats(tmp_path / f"{name}.beats.hex")
 
         # the start bit is set on the first beat of every section and on no
