diff -ruN a/rtl/acq_calibration_axis.sv b/rtl/acq_calibration_axis.sv
--- a/rtl/acq_calibration_axis.sv
+++ b/rtl/acq_calibration_axis.sv
@@ -33,12 +33,8 @@
     logic signed [10:0] sum_i_whole;
     logic signed [10:0] sum_q_whole;
 
-    // The fraction bits are not read yet. We keep them for the round-half-even change of the
-    // shift stage, which needs them as registers that synthesis has not removed.
-    /* verilator lint_off UNUSEDSIGNAL */
     (* keep *) logic [7:0] sum_i_fraction;
     (* keep *) logic [7:0] sum_q_fraction;
-    /* verilator lint_on UNUSEDSIGNAL */
 
     logic signed [18:0] sum_i_next;
     logic signed [18:0] sum_q_next;
@@ -53,6 +49,13 @@
         end
     endfunction
 
+    // Round half to even: up when the fraction is above one half, or exactly one half with an
+    // odd whole part
+    function automatic logic signed [10:0] round_half_even(input logic signed [10:0] whole,
+                                                            input logic [7:0] fraction);
+        return whole + 11'(fraction[7] && (fraction[6:0] != 7'd0 || whole[0]));
+    endfunction
+
     // Booth rows of the coefficient, each selecting 0, x or 2x and inverted when negative, plus a
     // row of the increments that complete the negative rows. Three carry-save levels take the
     // six rows to two. All of it is modulo 2^18, which holds every product exactly.
@@ -144,14 +147,14 @@
         end
     end
 
-    // Shift by 8 with truncation, then saturation
+    // Shift by 8 with round-half-even, then saturation
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             corrected_i <= '0;
             corrected_q <= '0;
         end else begin
-            corrected_i <= saturate127(sum_i_whole);
-            corrected_q <= saturate127(sum_q_whole);
+            corrected_i <= saturate127(round_half_even(sum_i_whole, sum_i_fraction));
+            corrected_q <= saturate127(round_half_even(sum_q_whole, sum_q_fraction));
         end
     end
 
diff -ruN a/rtl/acq_registers.sv b/rtl/acq_registers.sv
--- a/rtl/acq_registers.sv
+++ b/rtl/acq_registers.sv
@@ -419,7 +419,7 @@
 
     // Revision code
     acq_revision_code #(
-        .CODE (8'h11)
+        .CODE (8'h20)
     ) u_revision_code (
         .code (revision_code)
     );
