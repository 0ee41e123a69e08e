diff -ruN a/model/acq_model.py b/model/acq_model.py
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -20,7 +20,7 @@
 }
 
 # full-layer steppings in bits 7:4, metal revisions of the stepping in bits 3:0
-REVISION = 0x11
+REVISION = 0x20
 
 # writable settings: reset value and field mask
 SETTINGS = {
@@ -87,12 +87,21 @@
 
 # calibration
 
+def shift_round_half_even(value):
+    """value / 256 rounded to the nearest integer, ties to even."""
+    whole = value >> 8
+    fraction = value & 0xFF
+    if fraction > 128 or (fraction == 128 and whole & 1):
+        whole += 1
+    return whole
+
+
 def calibrate_difference(sample_i, sample_q, coefficient):
     real, imaginary = coefficient
     sample_i = clip127(sample_i)
     sample_q = clip127(sample_q)
-    out_i = (sample_i * real - sample_q * imaginary) >> 8
-    out_q = (sample_i * imaginary + sample_q * real) >> 8
+    out_i = shift_round_half_even(sample_i * real - sample_q * imaginary)
+    out_q = shift_round_half_even(sample_i * imaginary + sample_q * real)
     return clip127(out_i), clip127(out_q)
 
 
