diff --git a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -245,6 +245,120 @@ def tie_group(rng):
         return channel, lam
 
 
+# OUTPUT ROUNDING
+# P of every row of the rounding tables (specification, Output rounding after
+# the ECO). The directed run puts each row that the chain can reach on one
+# antenna, once in I and once in Q.
+ROUNDING_ROWS = (
+    0x400, 0xC00, -0x400, -0xC00, 12345 * 2048 + 1024, -12346 * 2048 + 1024,
+    0x3FF, 0x401, 0xBFF, 0xC01, -0x401, -0x3FF, -0xC01, -0xBFF, 0, -1,
+    32766 * 2048 + 1024, 32767 * 2048 + 1023, 32767 * 2048 + 1024,
+    -32768 * 2048 + 1024, -32769 * 2048 + 1024, -32769 * 2048 + 1023,
+) + tuple(combo << 26 if combo else 0x3FFFFFF for combo in range(16)) + tuple(
+    ((combo - 32) << 26) + 0x3FFFFFF if combo < 31 else -(1 << 26) for combo in range(16, 32)
+) + ((1 << 30) - 4, -(1 << 30))
+
+# Formed weights stay below about 1448 in magnitude, so |P| stays below about
+# 2^28 and rows beyond it are left to the unit bench of the output stage.
+CHAIN_REACH = 1 << 28
+
+SAMPLE_MIN = -32768
+SAMPLE_MAX = 32767
+
+HADAMARD = ((1, -1, 1, -1), (1, 1, -1, -1), (1, -1, -1, 1))
+DISTURBANCE = 100
+ALIGNED_SCAN = range(0, 2048, 8)
+
+
+def part_coefficients(weights, part):
+    """Coefficients of P (part 0: I, part 1: Q) of one antenna over (xI0, xQ0, ..., xI3, xQ3)."""
+    result = []
+    for w_re, w_im in weights:
+        result += [w_re, -w_im] if part == 0 else [w_im, w_re]
+    return result
+
+
+def coprime(values):
+    return math.gcd(*values) == 1
+
+
+def rounding_group(rng):
+    # Antenna 0 carries a full-scale coefficient along (1, 1, 1, 1) on every layer, and
+    # antennas 2 to 63 carry the three directions orthogonal to it, a little disturbed.
+    # G is then small along (1, 1, 1, 1), the inverse is close to rank one, and antenna
+    # 0's weights reach about 850 in each of I and Q. Antenna 1 adds energy along
+    # (1, 1, 1, 1), and its size is chosen to leave the inverse's peak close to 2^23.
+    channel = [[(16 * 2047, 16 * 2047)] * pm.LAYERS, None]
+    for a in range(2, pm.ANTENNAS):
+        direction = HADAMARD[a % 3]
+        signs = (rng.choice((-1, 1)), rng.choice((-1, 1)))
+        channel.append([tuple(16 * ((2047 - DISTURBANCE) * sign * d + rng.randrange(-DISTURBANCE, DISTURBANCE + 1))
+                              for sign in signs) for d in direction])
+    best = None
+    for size in ALIGNED_SCAN:
+        channel[1] = [(16 * size, 16 * size)] * pm.LAYERS
+        weights = pm.form_weights(channel_words(channel), 0)
+        smallest = min(min(abs(re), abs(im)) for re, im in weights[0])
+        usable = all(coprime(part_coefficients(w, part)) for w in weights for part in (0, 1))
+        if usable and (best is None or smallest > best[0]):
+            best = (smallest, size)
+    if best is None:
+        raise GeneratorError("no rounding group has coprime weights at every antenna")
+    channel[1] = [(16 * best[1], 16 * best[1])] * pm.LAYERS
+    return channel, 0
+
+
+def solve_samples(coefficients, target, rng, attempts=20):
+    """Sample components in the 16-bit range with sum(coefficients * samples) = target, or None."""
+    order = sorted(range(len(coefficients)), key=lambda i: -abs(coefficients[i]))
+    pairs = [(i, j) for i in order for j in order
+             if i < j and coefficients[i] and coefficients[j] and math.gcd(coefficients[i], coefficients[j]) == 1]
+    capacity = SAMPLE_MAX * sum(abs(c) for c in coefficients)
+    if not pairs or abs(target) >= capacity:
+        return None
+    first, second = pairs[0]
+    a, b = coefficients[first], coefficients[second]
+    # a * u0 + b * v0 = 1
+    u0 = pow(a, -1, abs(b))
+    v0 = (1 - a * u0) // b
+    fraction = target / capacity
+    for _ in range(attempts):
+        samples = []
+        for c in coefficients:
+            nominal = round(fraction * SAMPLE_MAX) * (1 if c >= 0 else -1)
+            slack = min(2048, SAMPLE_MAX - abs(nominal))
+            samples.append(nominal + rng.randrange(-slack, slack + 1))
+        rest = target - sum(c * x for i, (c, x) in enumerate(zip(coefficients, samples)) if i not in (first, second))
+        u, v = rest * u0, rest * v0
+        step = round((samples[first] - u) / b)
+        for k in (step, step - 1, step + 1, step - 2, step + 2):
+            x, y = u + k * b, v - k * a
+            if SAMPLE_MIN <= x <= SAMPLE_MAX and SAMPLE_MIN <= y <= SAMPLE_MAX:
+                samples[first], samples[second] = x, y
+                assert sum(c * x for c, x in zip(coefficients, samples)) == target
+                return samples
+    return None
+
+
+def rounding_subcarriers(rng, weights):
+    """Subcarriers that put every reachable row on one antenna, in I and then in Q."""
+    targets = [(p, part) for p in ROUNDING_ROWS if abs(p) < CHAIN_REACH for part in (0, 1)]
+    subcarriers = []
+    placed = []
+    for index, (target, part) in enumerate(targets):
+        # each row goes to the next slice in turn, or to antenna 0 when it is out of that antenna's reach
+        spread_antenna = pm.LOCAL_ANTENNAS * (index % pm.SLICES) + index // pm.SLICES % pm.LOCAL_ANTENNAS
+        for antenna in (spread_antenna, 0):
+            samples = solve_samples(part_coefficients(weights[antenna], part), target, rng)
+            if samples is not None:
+                break
+        else:
+            raise GeneratorError("rounding row %d (P = %d) is out of the chain's reach" % (index // 2, target))
+        subcarriers.append(tuple(zip(samples[0::2], samples[1::2])))
+        placed.append((len(subcarriers) - 1, antenna, part, target))
+    return subcarriers, placed
+
+
 # RUN BUILDER
 
 class Run:
@@ -913,6 +1027,9 @@ def idle_latency(run):
     run.sync(400)
     run.symbol(60, 1)
     run.sync(400)
+
+    # the output conversion on the rows of its table that the chain can reach
+    rounding_rows(run)
     run.end()
 
 
@@ -930,6 +1047,23 @@ def truncated_srs(run):
     run.end()
 
 
+def rounding_rows(run):
+    channel, lam = rounding_group(run.rng)
+    weights = pm.form_weights(channel_words(channel), lam)
+    subcarriers, placed = rounding_subcarriers(run.rng, weights)
+    prbs = -(-len(subcarriers) // pm.PRB_SUBCARRIERS)
+    subcarriers += random_subcarriers(run.rng, prbs * pm.PRB_SUBCARRIERS - len(subcarriers), full_scale=True)
+
+    run.reset()
+    run.layer(pm.config_packet(70, [(0, prbs - 1, lam)]))
+    run.coef(pm.srs_packet(70, 0, channel))
+    run.sync()
+    run.probe_symbol(70, 1, 1)
+    run.layer(pm.symbol_packet(70, subcarriers))
+    run.notes.append("// rounding rows: subcarrier of the last SYMBOL, antenna, I or Q, P")
+    run.notes += ["// %d %d %s %d" % (sub, antenna, "IQ"[part], p) for sub, antenna, part, p in placed]
+
+
 RUNS = [
     ("workload", 101, workload),
     ("reset_mid", 102, reset_mid),
@@ -967,10 +1101,10 @@ def stim_lines(run):
     return ["%020x" % (op << 76 | flags << 72 | data) for op, flags, data in run.records]
 
 
-def ant_lines(subcarriers):
+def ant_lines(subcarriers, conversion):
     lines = []
     for sub in subcarriers:
-        for n, beats in enumerate(sub.beats()):
+        for n, beats in enumerate(sub.beats(conversion)):
             for j, data in enumerate(beats):
                 flags = 1 if sub.first and j == 0 else 0
                 lines.append("%020x" % (ANT << 76 | flags << 72 | n << 64 | data))
@@ -981,16 +1115,16 @@ def marker(op):
     return "%020x" % (op << 76)
 
 
-def exp_lines(outcome):
+def exp_lines(outcome, conversion):
     lines = []
     for entry in outcome.entries:
         if entry[0] == "sub":
-            lines += ant_lines([entry[1]])
+            lines += ant_lines([entry[1]], conversion)
         elif entry[0] == "probe":
             lines.append(marker(STALE_BEGIN))
-            lines += ant_lines(entry[1])
+            lines += ant_lines(entry[1], conversion)
             lines.append(marker(SWAP))
-            lines += ant_lines(entry[2])
+            lines += ant_lines(entry[2], conversion)
             lines.append(marker(PROBE_END))
         elif entry[0] == "midreset":
             lines.append(marker(MIDRESET))
@@ -1010,13 +1144,13 @@ def stat_lines(run, outcome):
     return lines + ["%016x" % word for word in words]
 
 
-def write_run(root, name, seed, recipe):
+def write_run(root, name, seed, recipe, conversion):
     run, outcome = build(name, seed, recipe)
     folder = root / name
     folder.mkdir(parents=True, exist_ok=True)
     files = {
         "stim.hex": stim_lines(run),
-        "exp.hex": exp_lines(outcome),
+        "exp.hex": exp_lines(outcome, conversion),
         "stat.hex": stat_lines(run, outcome),
     }
     for filename, lines in files.items():
@@ -1029,6 +1163,8 @@ def main():
     parser.add_argument("--check", action="store_true",
                         help="regenerate into a temporary folder and compare with tests/cases")
     parser.add_argument("--only", action="append", help="run name (repeatable)")
+    parser.add_argument("--conversion", choices=sorted(pm.CONVERSIONS), default=pm.ROUND,
+                        help="output conversion of the expected antenna samples (default: round)")
     args = parser.parse_args()
 
     selected = [item for item in RUNS if not args.only or item[0] in args.only]
@@ -1037,7 +1173,7 @@ def main():
 
     if not args.check:
         for name, seed, recipe in selected:
-            run, outcome = write_run(CASES, name, seed, recipe)
+            run, outcome = write_run(CASES, name, seed, recipe, args.conversion)
             print("%-14s %6d stimulus records, %3d errors, %3d stale, %5d subcarriers"
                   % (name, len(run.records), outcome.errors, outcome.stale,
                      sum(1 for entry in outcome.entries if entry[0] == "sub")))
@@ -1047,7 +1183,7 @@ def main():
     with tempfile.TemporaryDirectory() as scratch:
         root = pathlib.Path(scratch)
         for name, seed, recipe in selected:
-            write_run(root, name, seed, recipe)
+            write_run(root, name, seed, recipe, args.conversion)
             for filename in ("stim.hex", "exp.hex", "stat.hex"):
                 fresh = (root / name / filename).read_bytes()
                 committed = CASES / name / filename
diff --git a/model/prc_model.py b/model/prc_model.py
--- a/model/prc_model.py
+++ b/model/prc_model.py
@@ -132,16 +132,35 @@ def precode_sum(weights, samples):
     return re, im
 
 
-def convert(total):
+def truncate_output(value):
+    return signed(value >> 11, 16)
+
+
+def round_output(value):
+    """Nearest integer of value / 2^11, ties to even, saturated to 16 bits."""
+    quotient = value >> 11
+    remainder = value & 0x7FF
+    if remainder > 0x400 or (remainder == 0x400 and quotient & 1):
+        quotient += 1
+    return saturate(quotient, 16)
+
+
+# OUTPUT CONVERSION MODES
+TRUNCATE = "truncate"
+ROUND = "round"
+CONVERSIONS = {TRUNCATE: truncate_output, ROUND: round_output}
+
+
+def convert(total, mode=TRUNCATE):
     re, im = total
-    return signed(re >> 11, 16), signed(im >> 11, 16)
+    return CONVERSIONS[mode](re), CONVERSIONS[mode](im)
 
 
-def precode(weights, samples):
+def precode(weights, samples, mode=TRUNCATE):
     """Antenna samples of one subcarrier; weights is None for a zero subcarrier."""
     if weights is None:
         return [(0, 0)] * ANTENNAS
-    return [convert(precode_sum(row, samples)) for row in weights]
+    return [convert(precode_sum(row, samples), mode) for row in weights]
 
 
 def antenna_beats(outputs):
@@ -244,8 +263,8 @@ class Subcarrier:
     def identity(self):
         return self.samples, self.key, self.first
 
-    def beats(self):
-        return antenna_beats(precode(weights_for(self.key), self.samples))
+    def beats(self, mode=TRUNCATE):
+        return antenna_beats(precode(weights_for(self.key), self.samples, mode))
 
 
 class Precoder:
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -89,6 +89,59 @@ def test_precode_truncates_without_saturation():
     assert pm.precode(None, samples) == [(0, 0)] * pm.ANTENNAS
 
 
+# P as the 31-bit register holds it, the truncated result and the rounded result
+ROUNDING_TABLE = [
+    (0x00000400, 0, 0), (0x00000C00, 1, 2), (0x7FFFFC00, -1, 0), (0x7FFFF400, -2, -2),
+    (0x0181CC00, 12345, 12346), (0x7E7E3400, -12346, -12346),
+    (0x000003FF, 0, 0), (0x00000401, 0, 1), (0x00000BFF, 1, 1), (0x00000C01, 1, 2),
+    (0x7FFFFBFF, -1, -1), (0x7FFFFC01, -1, 0), (0x7FFFF3FF, -2, -2), (0x7FFFF401, -2, -1),
+    (0x00000000, 0, 0), (0x7FFFFFFF, -1, 0),
+    (0x03FFF400, 32766, 32766), (0x03FFFBFF, 32767, 32767), (0x03FFFC00, 32767, 32767),
+    (0x7C000400, -32768, -32768), (0x7BFFFC00, 32767, -32768), (0x7BFFFBFF, 32767, -32768),
+    (0x03FFFFFF, 32767, 32767), (0x04000000, -32768, 32767), (0x08000000, 0, 32767),
+    (0x0C000000, -32768, 32767), (0x10000000, 0, 32767), (0x14000000, -32768, 32767),
+    (0x18000000, 0, 32767), (0x1C000000, -32768, 32767), (0x20000000, 0, 32767),
+    (0x24000000, -32768, 32767), (0x28000000, 0, 32767), (0x2C000000, -32768, 32767),
+    (0x30000000, 0, 32767), (0x34000000, -32768, 32767), (0x38000000, 0, 32767),
+    (0x3C000000, -32768, 32767),
+    (0x43FFFFFF, 32767, -32768), (0x47FFFFFF, -1, -32768), (0x4BFFFFFF, 32767, -32768),
+    (0x4FFFFFFF, -1, -32768), (0x53FFFFFF, 32767, -32768), (0x57FFFFFF, -1, -32768),
+    (0x5BFFFFFF, 32767, -32768), (0x5FFFFFFF, -1, -32768), (0x63FFFFFF, 32767, -32768),
+    (0x67FFFFFF, -1, -32768), (0x6BFFFFFF, 32767, -32768), (0x6FFFFFFF, -1, -32768),
+    (0x73FFFFFF, 32767, -32768), (0x77FFFFFF, -1, -32768), (0x7BFFFFFF, 32767, -32768),
+    (0x7C000000, -32768, -32768),
+    (0x3FFFFFFC, -1, 32767), (0x40000000, 0, -32768),
+]
+
+
+@pytest.mark.parametrize("register, truncated, rounded", ROUNDING_TABLE)
+def test_output_conversion_table(register, truncated, rounded):
+    total = pm.signed(register, 31)
+    assert pm.convert((total, -1)) == (truncated, -1)
+    assert pm.convert((total, -1), pm.ROUND) == (rounded, 0)
+    assert pm.convert((0, total), pm.ROUND) == (0, rounded)
+
+
+def test_rounding_rows_match_the_generator():
+    assert [pm.signed(register, 31) for register, _, _ in ROUNDING_TABLE] == list(gv.ROUNDING_ROWS)
+
+
+def test_rounding_run_puts_each_reachable_row_on_an_antenna():
+    rng = random.Random(4)
+    channel, lam = gv.rounding_group(rng)
+    weights = pm.form_weights(gv.channel_words(channel), lam)
+    subcarriers, placed = gv.rounding_subcarriers(rng, weights)
+    reached = set()
+    for index, antenna, part, target in placed:
+        assert pm.precode_sum(weights[antenna], subcarriers[index])[part] == target
+        reached.add((target, part))
+    missed = {p for p in gv.ROUNDING_ROWS for part in (0, 1) if (p, part) not in reached}
+    assert all(abs(p) >= gv.CHAIN_REACH for p in missed)
+    assert len(reached) == 2 * sum(1 for p in gv.ROUNDING_ROWS if abs(p) < gv.CHAIN_REACH)
+    # the largest rows in reach need coherent weights near 860 on antenna 0
+    assert min(min(abs(re), abs(im)) for re, im in weights[0]) > 800
+
+
 def test_beat_layout():
     beat = pm.pack_beat((1, -2), (-32768, 32767))
     assert beat == 0x7FFF8000FFFE0001
diff --git a/tb/prc_tb.sv b/tb/prc_tb.sv
--- a/tb/prc_tb.sv
+++ b/tb/prc_tb.sv
@@ -420,8 +420,12 @@ module prc_tb;
     finish_fail("exp.hex has no END record");
   endtask
 
+  // A patched copy keeps its own vectors, which +cases names.
   task automatic load_vectors();
-    string folder = {"tests/cases/", test_name, "/"};
+    string cases = "tests/cases";
+    string folder;
+    void'($value$plusargs("cases=%s", cases));
+    folder = {cases, "/", test_name, "/"};
 
     require_file({folder, "stim.hex"});
     require_file({folder, "exp.hex"});
diff --git a/tests/unit/prc_out_stage_tb.sv b/tests/unit/prc_out_stage_tb.sv
new file mode 100644
--- /dev/null
+++ b/tests/unit/prc_out_stage_tb.sv
@@ -0,0 +1,264 @@
+// Directed unit bench of the output stage: rounding, saturation and pairing.
+module prc_out_stage_tb;
+
+  localparam int ROWS          = 56;
+  localparam int ROW_OFFSET_Q  = 23;     // Q takes another row than I in each sample
+  localparam int RANDOM_COUNT  = 4000;
+  localparam int BEAT_DELAY    = 3;      // odd antenna driven in cycle n, beat on the bus in n + 3
+
+  // ROUNDING TABLE
+  // P as the conversion input register holds it, and the rounded result
+  localparam logic [30:0] TABLE_SUM [ROWS] = '{
+    31'h00000400, 31'h00000C00, 31'h7FFFFC00, 31'h7FFFF400, 31'h0181CC00, 31'h7E7E3400,
+    31'h000003FF, 31'h00000401, 31'h00000BFF, 31'h00000C01, 31'h7FFFFBFF, 31'h7FFFFC01,
+    31'h7FFFF3FF, 31'h7FFFF401, 31'h00000000, 31'h7FFFFFFF, 31'h03FFF400, 31'h03FFFBFF,
+    31'h03FFFC00, 31'h7C000400, 31'h7BFFFC00, 31'h7BFFFBFF, 31'h03FFFFFF, 31'h04000000,
+    31'h08000000, 31'h0C000000, 31'h10000000, 31'h14000000, 31'h18000000, 31'h1C000000,
+    31'h20000000, 31'h24000000, 31'h28000000, 31'h2C000000, 31'h30000000, 31'h34000000,
+    31'h38000000, 31'h3C000000, 31'h43FFFFFF, 31'h47FFFFFF, 31'h4BFFFFFF, 31'h4FFFFFFF,
+    31'h53FFFFFF, 31'h57FFFFFF, 31'h5BFFFFFF, 31'h5FFFFFFF, 31'h63FFFFFF, 31'h67FFFFFF,
+    31'h6BFFFFFF, 31'h6FFFFFFF, 31'h73FFFFFF, 31'h77FFFFFF, 31'h7BFFFFFF, 31'h7C000000,
+    31'h3FFFFFFC, 31'h40000000
+  };
+
+  localparam int TABLE_RESULT [ROWS] = '{
+    0, 2, 0, -2, 12346, -12346, 0, 1, 1, 2,
+    -1, 0, -2, -1, 0, 0, 32766, 32767, 32767, -32768,
+    -32768, -32768, 32767, 32767, 32767, 32767, 32767, 32767, 32767, 32767,
+    32767, 32767, 32767, 32767, 32767, 32767, 32767, 32767, -32768, -32768,
+    -32768, -32768, -32768, -32768, -32768, -32768, -32768, -32768, -32768, -32768,
+    -32768, -32768, -32768, -32768, 32767, -32768
+  };
+
+  // CLOCK, RESET AND CYCLE COUNT
+  logic clk;
+  logic rst_n = 1'b0;
+  int   cycle;
+
+  initial begin
+    clk = 1'b0;
+    cycle = 0;
+    forever #0.5 clk = ~clk;
+  end
+
+  always @(posedge clk) begin
+    cycle <= cycle + 1;
+  end
+
+  initial begin
+    #100000;
+    $display("BENCH FAIL: watchdog");
+    $finish;
+  end
+
+  // DEVICE UNDER TEST
+  logic             out_valid = 1'b0;
+  logic             out_zero = 1'b0;
+  logic             out_odd = 1'b0;
+  logic             out_first = 1'b0;
+  logic [3:0][28:0] product_re = '0;
+  logic [3:0][28:0] product_im = '0;
+  logic             ant_valid;
+  logic             ant_first;
+  logic [63:0]      ant_data;
+
+  prc_out_stage dut (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .scan_en    (1'b0),
+    .out_valid  (out_valid),
+    .out_zero   (out_zero),
+    .out_odd    (out_odd),
+    .out_first  (out_first),
+    .product_re (product_re),
+    .product_im (product_im),
+    .ant_valid  (ant_valid),
+    .ant_first  (ant_first),
+    .ant_data   (ant_data)
+  );
+
+  // PSEUDO-RANDOM VALUES
+  logic [31:0] seed = 32'h2545_f491;
+
+  function automatic logic [31:0] next_random();
+    seed = seed * 32'd1664525 + 32'd1013904223;
+    return seed;
+  endfunction
+
+  // REFERENCE CONVERSION
+  function automatic logic [15:0] reference(input longint total);
+    longint quotient;
+    longint remainder;
+    quotient = total >>> 11;
+    remainder = total & 64'd2047;
+    if (remainder > 1024 || (remainder == 1024 && quotient[0]))
+      quotient++;
+    if (quotient > 32767)
+      return 16'h7fff;
+    if (quotient < -32768)
+      return 16'h8000;
+    return 16'(quotient);
+  endfunction
+
+  // The four products add up to the register value. A random share moves
+  // between layers 0 and 1 where the range allows, so the adders see
+  // operands of different size.
+  function automatic logic [3:0][28:0] split_sum(input logic [30:0] register);
+    logic [3:0][28:0] parts;
+    longint total;
+    longint quarter;
+    longint rest;
+    longint shift;
+    total = longint'($signed(register));
+    quarter = total >>> 2;
+    rest = total - 4 * quarter;
+    for (int layer = 0; layer < 4; layer++)
+      parts[layer] = 29'(quarter + ((longint'(layer) < rest) ? 1 : 0));
+    if (quarter > -(longint'(1) << 27) && quarter < (longint'(1) << 27)) begin
+      shift = longint'($signed(next_random())) >>> 6;
+      parts[0] = 29'(longint'($signed(parts[0])) + shift);
+      parts[1] = 29'(longint'($signed(parts[1])) - shift);
+    end
+    return parts;
+  endfunction
+
+  function automatic logic [30:0] random_sum();
+    logic [31:0] draw;
+    logic [31:0] offset;
+    draw = next_random();
+    offset = next_random();
+    case (draw[2:0])
+      3'd0: return 31'(longint'(1) << 26) + 31'($signed(offset[12:0]));
+      3'd1: return 31'(-(longint'(1) << 26)) + 31'($signed(offset[12:0]));
+      3'd2: return {offset[30:11], 11'h400};
+      3'd3: return 31'($signed(offset[15:0]));
+      default: begin
+        if (offset[30:2] == 29'h0fff_ffff)
+          return 31'h3fff_fffc;
+        return offset[30:0];
+      end
+    endcase
+  endfunction
+
+  // CHECKING
+  logic [64:0] expect_ant [int];   // {first, data}
+  int          errors = 0;
+  int          beats = 0;
+  bit          checking = 1'b0;
+  logic [15:0] held_re;
+  logic [15:0] held_im;
+  bit          held_first;
+
+  function automatic void fail(input string message);
+    errors++;
+    if (errors <= 20)
+      $display("ERROR cycle %0d: %s", cycle, message);
+  endfunction
+
+  always @(negedge clk) begin
+    if (checking) begin
+      if (expect_ant.exists(cycle)) begin
+        if (ant_valid !== 1'b1 || {ant_first, ant_data} !== expect_ant[cycle])
+          fail($sformatf("antenna beat %b %b %h, expected %h", ant_valid, ant_first, ant_data, expect_ant[cycle]));
+        expect_ant.delete(cycle);
+        beats++;
+      end else if (ant_valid !== 1'b0 || ant_first !== 1'b0) begin
+        fail("antenna bus valid out of turn");
+      end
+    end
+  end
+
+  // DRIVE
+  // One antenna sample a call, from a falling edge to the next.
+  task automatic drive_sample(input int antenna, input bit first, input bit zero,
+                              input logic [30:0] sum_re, input logic [30:0] sum_im,
+                              input logic [15:0] result_re, input logic [15:0] result_im);
+    logic [15:0] expect_re;
+    logic [15:0] expect_im;
+    expect_re = zero ? 16'd0 : result_re;
+    expect_im = zero ? 16'd0 : result_im;
+    out_valid = 1'b1;
+    out_zero = zero;
+    out_odd = antenna[0];
+    out_first = first && antenna == 0;
+    product_re = split_sum(sum_re);
+    product_im = split_sum(sum_im);
+    if (!antenna[0]) begin
+      held_re = expect_re;
+      held_im = expect_im;
+      held_first = first && antenna == 0;
+    end else begin
+      expect_ant[cycle + BEAT_DELAY] = {held_first, expect_im, expect_re, held_im, held_re};
+    end
+    @(negedge clk);
+  endtask
+
+  task automatic idle(input int cycles);
+    for (int i = 0; i < cycles; i++) begin
+      out_valid = 1'b0;
+      out_zero = 1'(next_random());
+      out_odd = 1'(next_random());
+      out_first = 1'b0;
+      product_re = {next_random(), next_random(), next_random(), next_random()};
+      product_im = {next_random(), next_random(), next_random(), next_random()};
+      @(negedge clk);
+    end
+  endtask
+
+  task automatic table_subcarriers(input bit zero);
+    int row_re;
+    int row_im;
+    for (int sample = 0; sample < ROWS; sample++) begin
+      row_re = sample;
+      row_im = (sample + ROW_OFFSET_Q) % ROWS;
+      drive_sample(sample % 8, sample % 16 == 0, zero, TABLE_SUM[row_re], TABLE_SUM[row_im],
+                   16'(TABLE_RESULT[row_re]), 16'(TABLE_RESULT[row_im]));
+    end
+  endtask
+
+  // SEQUENCE
+  initial begin
+    logic [30:0] sum_re;
+    logic [30:0] sum_im;
+
+    @(negedge clk);
+    idle(8);
+    rst_n = 1'b1;
+    checking = 1'b1;
+    idle(4);
+
+    // every table row in I and in Q, back to back
+    table_subcarriers(1'b0);
+    idle(3);
+
+    // the zero flag overrides every row
+    table_subcarriers(1'b1);
+    idle(5);
+
+    // random sums against the reference, with a gap after some subcarriers
+    for (int sample = 0; sample < RANDOM_COUNT; sample++) begin
+      sum_re = random_sum();
+      sum_im = random_sum();
+      drive_sample(sample % 8, sample % 24 == 0, 1'b0, sum_re, sum_im,
+                   reference(longint'($signed(sum_re))), reference(longint'($signed(sum_im))));
+      if (sample % 8 == 7 && next_random() < 32'h4000_0000)
+        idle(1 + int'(next_random() % 32'd5));
+    end
+
+    // drain
+    idle(8);
+    checking = 1'b0;
+
+    if (expect_ant.size() != 0) begin
+      errors++;
+      $display("ERROR: %0d antenna beats never seen", expect_ant.size());
+    end
+    $display("%0d antenna beats checked", beats);
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL: %0d errors", errors);
+    $finish;
+  end
+
+endmodule
diff --git a/tests/unit/prc_slice_tb.sv b/tests/unit/prc_slice_tb.sv
--- a/tests/unit/prc_slice_tb.sv
+++ b/tests/unit/prc_slice_tb.sv
@@ -99,6 +99,20 @@ module prc_slice_tb;
     return saturate12((value + 8) >>> 4);
   endfunction
 
+  function automatic logic [15:0] round_output(input longint value);
+    longint quotient;
+    longint remainder;
+    quotient = value >>> 11;
+    remainder = value & 64'd2047;
+    if (remainder > 1024 || (remainder == 1024 && quotient[0]))
+      quotient++;
+    if (quotient > 32767)
+      return 16'h7fff;
+    if (quotient < -32768)
+      return 16'h8000;
+    return 16'(quotient);
+  endfunction
+
   function automatic int upper_slot(input int row, input int column);
     int starts [4] = '{0, 4, 7, 9};
     return starts[row] + column - row;
@@ -282,8 +296,8 @@ module prc_slice_tb;
         total_re += weight_re[group][antenna][layer] * sample_re[layer] - weight_im[group][antenna][layer] * sample_im[layer];
         total_im += weight_re[group][antenna][layer] * sample_im[layer] + weight_im[group][antenna][layer] * sample_re[layer];
       end
-      out_re[antenna] = zero ? 16'd0 : 16'(total_re >>> 11);
-      out_im[antenna] = zero ? 16'd0 : 16'(total_im >>> 11);
+      out_re[antenna] = zero ? 16'd0 : round_output(total_re);
+      out_im[antenna] = zero ? 16'd0 : round_output(total_im);
       if (!zero)
         expect_buffer(start + antenna, buffer, 1'b0, 8 * group + antenna, 96'd0);
     end
