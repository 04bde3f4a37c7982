diff --git a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -261,6 +261,13 @@ ROUNDING_ROWS = (
     ((combo - 32) << 26) + 0x3FFFFFF if combo < 31 else -(1 << 26) for combo in range(16, 32)
 ) + ((1 << 30) - 4, -(1 << 30))
 
+# P at both rails of the symmetric saturation (specification, Symmetric
+# saturation after the metal-only ECO), as sums over 2^11 of -32769, -32768.5,
+# -32768, -32767.5, -32767, 32767 and 32767.5. Rows already in the rounding
+# tables are not placed twice.
+SATURATION_ROWS = tuple(int(total * 2048) for total in (-32769, -32768.5, -32768, -32767.5, -32767, 32767, 32767.5))
+DIRECTED_ROWS = ROUNDING_ROWS + tuple(p for p in SATURATION_ROWS if p not in ROUNDING_ROWS)
+
 # Formed weights stay below about 1448 in magnitude, so |P| stays below about
 # 2^28 and rows beyond it are left to the unit bench of the output stage.
 CHAIN_REACH = 1 << 28
@@ -345,7 +352,7 @@ def solve_samples(coefficients, target, rng, attempts=20):
 
 def rounding_subcarriers(rng, weights):
     """Subcarriers that put every reachable row on one antenna, in I and then in Q."""
-    targets = [(p, part) for p in ROUNDING_ROWS if abs(p) < CHAIN_REACH for part in (0, 1)]
+    targets = [(p, part) for p in DIRECTED_ROWS if abs(p) < CHAIN_REACH for part in (0, 1)]
     subcarriers = []
     placed = []
     for index, (target, part) in enumerate(targets):
@@ -356,7 +363,7 @@ def rounding_subcarriers(rng, weights):
             if samples is not None:
                 break
         else:
-            raise GeneratorError("rounding row %d (P = %d) is out of the chain's reach" % (index // 2, target))
+            raise GeneratorError("directed row %d (P = %d) is out of the chain's reach" % (index // 2, target))
         subcarriers.append(tuple(zip(samples[0::2], samples[1::2])))
         placed.append((len(subcarriers) - 1, antenna, part, target))
     return subcarriers, placed
@@ -1150,7 +1157,7 @@ def idle_latency(run):
     run.symbol(60, 1)
     run.sync(400)
 
-    # the output conversion on the rows of its table that the chain can reach
+    # the output conversion on the rows of its tables that the chain can reach
     rounding_rows(run)
     run.end()
 
@@ -1182,7 +1189,7 @@ def rounding_rows(run):
     run.sync()
     run.probe_symbol(70, 1, 1)
     run.layer(pm.symbol_packet(70, subcarriers))
-    run.notes.append("// rounding rows: subcarrier of the last SYMBOL, antenna, I or Q, P")
+    run.notes.append("// directed rows: subcarrier of the last SYMBOL, antenna, I or Q, P")
     run.notes += ["// %d %d %s %d" % (sub, antenna, "IQ"[part], p) for sub, antenna, part, p in placed]
 
 
@@ -1200,6 +1207,9 @@ RUNS = [
     ("reset_inverse", 111, reset_inverse),
 ]
 
+# Output conversion of the expected antenna samples
+CONVERSION = pm.SYMMETRIC
+
 # Extra interleavings of the two streams that every run must agree with
 CHECK_ORDERS = [("coef", 0)] + [("random", seed) for seed in range(1, 5)]
 
@@ -1286,8 +1296,8 @@ def main():
     parser.add_argument("--check", action="store_true",
                         help="regenerate into a temporary folder and compare with tests/cases")
     parser.add_argument("--only", action="append", help="run name (repeatable)")
-    parser.add_argument("--conversion", choices=sorted(pm.CONVERSIONS), default=pm.ROUND,
-                        help="output conversion of the expected antenna samples (default: round)")
+    parser.add_argument("--conversion", choices=sorted(pm.CONVERSIONS), default=CONVERSION,
+                        help="output conversion of the expected antenna samples (default: %s)" % CONVERSION)
     args = parser.parse_args()
 
     selected = [item for item in RUNS if not args.only or item[0] in args.only]
diff --git a/model/prc_model.py b/model/prc_model.py
--- a/model/prc_model.py
+++ b/model/prc_model.py
@@ -145,10 +145,16 @@ def round_output(value):
     return saturate(quotient, 16)
 
 
+def symmetric_output(value):
+    """As round_output, with the lower rail at -32767."""
+    return max(round_output(value), -32767)
+
+
 # OUTPUT CONVERSION MODES
 TRUNCATE = "truncate"
 ROUND = "round"
-CONVERSIONS = {TRUNCATE: truncate_output, ROUND: round_output}
+SYMMETRIC = "symmetric"
+CONVERSIONS = {TRUNCATE: truncate_output, ROUND: round_output, SYMMETRIC: symmetric_output}
 
 
 def convert(total, mode=TRUNCATE):
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -126,6 +126,38 @@ def test_rounding_rows_match_the_generator():
     assert [pm.signed(register, 31) for register, _, _ in ROUNDING_TABLE] == list(gv.ROUNDING_ROWS)
 
 
+# P, the rounded result and the result with the symmetric lower rail
+SATURATION_TABLE = [
+    (0x7BFFF800, -32768, -32767), (0x7BFFFC00, -32768, -32767), (0x7C000000, -32768, -32767),
+    (0x7C000400, -32768, -32767), (0x7C000800, -32767, -32767), (0x03FFF800, 32767, 32767),
+    (0x03FFFC00, 32767, 32767),
+]
+
+
+@pytest.mark.parametrize("register, rounded, symmetric", SATURATION_TABLE)
+def test_symmetric_saturation_table(register, rounded, symmetric):
+    total = pm.signed(register, 31)
+    assert pm.convert((total, 0), pm.ROUND) == (rounded, 0)
+    assert pm.convert((total, 0), pm.SYMMETRIC) == (symmetric, 0)
+    assert pm.convert((0, total), pm.SYMMETRIC) == (0, symmetric)
+
+
+@pytest.mark.parametrize("register, truncated, rounded", ROUNDING_TABLE)
+def test_symmetric_saturation_moves_only_the_lower_rail(register, truncated, rounded):
+    total = pm.signed(register, 31)
+    assert pm.convert((total, total), pm.SYMMETRIC) == (max(rounded, -32767),) * 2
+
+
+def test_saturation_rows_match_the_generator():
+    assert [pm.signed(register, 31) for register, _, _ in SATURATION_TABLE] == list(gv.SATURATION_ROWS)
+    assert set(gv.DIRECTED_ROWS) == set(gv.ROUNDING_ROWS) | set(gv.SATURATION_ROWS)
+    assert len(set(gv.DIRECTED_ROWS)) == len(gv.DIRECTED_ROWS)
+
+
+def test_generator_writes_symmetric_saturation():
+    assert gv.CONVERSION == pm.SYMMETRIC
+
+
 def test_rounding_run_puts_each_reachable_row_on_an_antenna():
     rng = random.Random(4)
     channel, lam = gv.rounding_group(rng)
@@ -135,9 +167,10 @@ def test_rounding_run_puts_each_reachable_row_on_an_antenna():
     for index, antenna, part, target in placed:
         assert pm.precode_sum(weights[antenna], subcarriers[index])[part] == target
         reached.add((target, part))
-    missed = {p for p in gv.ROUNDING_ROWS for part in (0, 1) if (p, part) not in reached}
+    missed = {p for p in gv.DIRECTED_ROWS for part in (0, 1) if (p, part) not in reached}
     assert all(abs(p) >= gv.CHAIN_REACH for p in missed)
-    assert len(reached) == 2 * sum(1 for p in gv.ROUNDING_ROWS if abs(p) < gv.CHAIN_REACH)
+    assert len(reached) == len(placed) == 2 * sum(1 for p in gv.DIRECTED_ROWS if abs(p) < gv.CHAIN_REACH)
+    assert {(p, part) for p in gv.SATURATION_ROWS for part in (0, 1)} <= reached
     # the largest rows in reach need coherent weights near 860 on antenna 0
     assert min(min(abs(re), abs(im)) for re, im in weights[0]) > 800
 
diff --git a/tests/unit/prc_out_stage_tb.sv b/tests/unit/prc_out_stage_tb.sv
--- a/tests/unit/prc_out_stage_tb.sv
+++ b/tests/unit/prc_out_stage_tb.sv
@@ -1,13 +1,15 @@
 // Directed unit bench of the output stage: rounding, saturation and pairing.
 module prc_out_stage_tb;
 
-  localparam int ROWS          = 56;
+  localparam int ROWS          = 59;
   localparam int ROW_OFFSET_Q  = 23;     // Q takes another row than I in each sample
   localparam int RANDOM_COUNT  = 4000;
   localparam int BEAT_DELAY    = 3;      // odd antenna driven in cycle n, beat on the bus in n + 3
 
-  // ROUNDING TABLE
-  // P as the conversion input register holds it, and the rounded result
+  // CONVERSION TABLE
+  // P as the conversion input register holds it, and the output sample. The
+  // last three rows are the sums of -32769, -32767 and 32767, which complete
+  // the rails of the symmetric saturation.
   localparam logic [30:0] TABLE_SUM [ROWS] = '{
     31'h00000400, 31'h00000C00, 31'h7FFFFC00, 31'h7FFFF400, 31'h0181CC00, 31'h7E7E3400,
     31'h000003FF, 31'h00000401, 31'h00000BFF, 31'h00000C01, 31'h7FFFFBFF, 31'h7FFFFC01,
@@ -18,16 +20,16 @@ module prc_out_stage_tb;
     31'h38000000, 31'h3C000000, 31'h43FFFFFF, 31'h47FFFFFF, 31'h4BFFFFFF, 31'h4FFFFFFF,
     31'h53FFFFFF, 31'h57FFFFFF, 31'h5BFFFFFF, 31'h5FFFFFFF, 31'h63FFFFFF, 31'h67FFFFFF,
     31'h6BFFFFFF, 31'h6FFFFFFF, 31'h73FFFFFF, 31'h77FFFFFF, 31'h7BFFFFFF, 31'h7C000000,
-    31'h3FFFFFFC, 31'h40000000
+    31'h3FFFFFFC, 31'h40000000, 31'h7BFFF800, 31'h7C000800, 31'h03FFF800
   };
 
   localparam int TABLE_RESULT [ROWS] = '{
     0, 2, 0, -2, 12346, -12346, 0, 1, 1, 2,
-    -1, 0, -2, -1, 0, 0, 32766, 32767, 32767, -32768,
-    -32768, -32768, 32767, 32767, 32767, 32767, 32767, 32767, 32767, 32767,
-    32767, 32767, 32767, 32767, 32767, 32767, 32767, 32767, -32768, -32768,
-    -32768, -32768, -32768, -32768, -32768, -32768, -32768, -32768, -32768, -32768,
-    -32768, -32768, -32768, -32768, 32767, -32768
+    -1, 0, -2, -1, 0, 0, 32766, 32767, 32767, -32767,
+    -32767, -32767, 32767, 32767, 32767, 32767, 32767, 32767, 32767, 32767,
+    32767, 32767, 32767, 32767, 32767, 32767, 32767, 32767, -32767, -32767,
+    -32767, -32767, -32767, -32767, -32767, -32767, -32767, -32767, -32767, -32767,
+    -32767, -32767, -32767, -32767, 32767, -32767, -32767, -32767, 32767
   };
 
   // CLOCK, RESET AND CYCLE COUNT
@@ -95,8 +97,8 @@ module prc_out_stage_tb;
       quotient++;
     if (quotient > 32767)
       return 16'h7fff;
-    if (quotient < -32768)
-      return 16'h8000;
+    if (quotient < -32767)
+      return 16'h8001;
     return 16'(quotient);
   endfunction
 
diff --git a/tests/unit/prc_slice_tb.sv b/tests/unit/prc_slice_tb.sv
--- a/tests/unit/prc_slice_tb.sv
+++ b/tests/unit/prc_slice_tb.sv
@@ -108,8 +108,8 @@ module prc_slice_tb;
       quotient++;
     if (quotient > 32767)
       return 16'h7fff;
-    if (quotient < -32768)
-      return 16'h8000;
+    if (quotient < -32767)
+      return 16'h8001;
     return 16'(quotient);
   endfunction
 
