--- a/rtl/prc_out_stage.sv
+++ b/rtl/prc_out_stage.sv
@@ -76,6 +76,15 @@ module prc_out_stage (
     end
   endfunction
 
+  // The IFFT chains negate Q, and -32768 has no positive counterpart, so the
+  // lower rail is -32767. Only bit 0 of the rounded word changes.
+  function automatic logic [15:0] symmetric_sample(input logic [15:0] sample);
+    logic [15:0] result;
+    result = sample;
+    result[0] = sample[0] || sample == 16'h8000;
+    return result;
+  endfunction
+
   logic        conv_out_clk;
   logic [15:0] conv_out_re;
   logic [15:0] conv_out_im;
@@ -91,8 +100,8 @@ module prc_out_stage (
   );
 
   always_ff @(posedge conv_out_clk) begin
-    conv_out_re <= round_sample(conv_in_re);
-    conv_out_im <= round_sample(conv_in_im);
+    conv_out_re <= symmetric_sample(round_sample(conv_in_re));
+    conv_out_im <= symmetric_sample(round_sample(conv_in_im));
     conv_out_odd <= conv_in_odd;
   end
 
