diff -ruN a/model/acq_model.py b/model/acq_model.py
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -20,7 +20,7 @@
 }
 
 # full-layer steppings in bits 7:4, metal revisions of the stepping in bits 3:0
-REVISION = 0x10
+REVISION = 0x11
 
 # writable settings: reset value and field mask
 SETTINGS = {
@@ -177,6 +177,18 @@
     return 16 * peak > settings.threshold * running_mean and running_mean >= settings.noise_floor
 
 
+def sidelobe_rejects(noncoherent, peak, index):
+    """True when a hypothesis more than one index from the peak, with no wrap, reaches half of it."""
+    return any(2 * int(v) >= peak for h, v in enumerate(noncoherent) if abs(h - index) > 1)
+
+
+def judge_dwell(dwell, running_mean, settings):
+    dwell.running_mean = running_mean
+    threshold_met = dwell_passes(dwell.peak, running_mean, settings)
+    dwell.sidelobe_rejected = threshold_met and sidelobe_rejects(dwell.noncoherent, dwell.peak, dwell.index)
+    dwell.passed = threshold_met and not dwell.sidelobe_rejected
+
+
 # discriminator, quality and C/N0
 
 def pointing_error(numerator, power):
@@ -284,8 +296,7 @@
     for bin_number in range(settings.bin_count):
         dwell = run_dwell(settings, bin_number, segment_source)
         running_mean = update_mean(running_mean, dwell.mean, not dwells)
-        dwell.running_mean = running_mean
-        dwell.passed = dwell_passes(dwell.peak, running_mean, settings)
+        judge_dwell(dwell, running_mean, settings)
         dwells.append(dwell)
         if dwell.passed and (best is None or dwell.peak > best.peak):
             best = dwell
@@ -294,8 +305,7 @@
     if best is not None:
         dwell = run_dwell(settings, best.bin, segment_source)
         running_mean = update_mean(running_mean, dwell.mean, False)
-        dwell.running_mean = running_mean
-        dwell.passed = dwell_passes(dwell.peak, running_mean, settings)
+        judge_dwell(dwell, running_mean, settings)
         dwell.confirmation = True
         dwells.append(dwell)
         if dwell.passed:
@@ -312,6 +322,7 @@
                 "quality": ratio,
                 "cn0": cn0(ratio, settings.cn0_bias),
             })
+    result["sidelobe_rejected"] = any(d.sidelobe_rejected for d in dwells)
     result["running_mean"] = running_mean
     result["last"] = dwells[-1]
     return result
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -116,7 +116,8 @@
             words[LAYOUT["coherent_az"] + h] = model.coherent_word(int(c[2]), int(c[3]))
             words[LAYOUT["coherent_el"] + h] = model.coherent_word(int(c[4]), int(c[5]))
             words[LAYOUT["noncoherent"] + h] = int(last.noncoherent[h])
-        words[LAYOUT["flags"]] = int(result["found"]) | int(result["not_found"]) << 1 | int(result["settled"]) << 2
+        words[LAYOUT["flags"]] = (int(result["found"]) | int(result["not_found"]) << 1 | int(result["settled"]) << 2
+                                   | int(result["sidelobe_rejected"]) << 3)
         if result["found"]:
             words[LAYOUT["bin"]] = result["bin"]
             words[LAYOUT["index"]] = result["index"]
@@ -137,7 +138,8 @@
         for k, dwell in enumerate(result["dwells"]):
             base = LAYOUT["dwells"] + 4 * k
             confirmation = int(getattr(dwell, "confirmation", False))
-            words[base] = dwell.bin | int(dwell.passed) << 8 | confirmation << 9
+            words[base] = (dwell.bin | int(dwell.passed) << 8 | confirmation << 9
+                           | int(dwell.sidelobe_rejected) << 10)
             words[base + 1] = dwell.peak
             words[base + 2] = dwell.index
             words[base + 3] = dwell.running_mean
