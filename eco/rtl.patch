--- a/rtl/prc_out_stage.sv
+++ b/rtl/prc_out_stage.sv
@@ -59,7 +59,23 @@
   end
 
   // CONVERSION
-  // Truncation to P[26:11]. Only this stage changes when rounding is added.
+  // Convergent rounding at bit 11, then saturation to 16 bits. The rounded
+  // quotient is one bit wider than P[30:11], so that adding the rounding bit
+  // to the largest quotient cannot wrap.
+  function automatic logic [15:0] round_sample(input logic [30:0] sum);
+    logic        round_up;
+    logic [20:0] rounded;
+    round_up = sum[10] && (sum[11] || sum[9:0] != 10'd0);
+    rounded = {sum[30], sum[30:11]} + {20'd0, round_up};
+    if (!rounded[20] && rounded[19:15] != 5'd0) begin
+      return 16'h7fff;
+    end else if (rounded[20] && rounded[19:15] != 5'h1f) begin
+      return 16'h8000;
+    end else begin
+      return rounded[15:0];
+    end
+  endfunction
+
   logic        conv_out_clk;
   logic [15:0] conv_out_re;
   logic [15:0] conv_out_im;
@@ -75,8 +91,8 @@
   );
 
   always_ff @(posedge conv_out_clk) begin
-    conv_out_re <= conv_in_re[26:11];
-    conv_out_im <= conv_in_im[26:11];
+    conv_out_re <= round_sample(conv_in_re);
+    conv_out_im <= round_sample(conv_in_im);
     conv_out_odd <= conv_in_odd;
   end
 
