diff -ruN a/rtl/acq_detector.sv b/rtl/acq_detector.sv
--- a/rtl/acq_detector.sv
+++ b/rtl/acq_detector.sv
@@ -4,12 +4,15 @@
 // buffers at the same address. The read registers hold the words for those three cycles, in which
 // the borrowed multipliers form S x conj(S), then Re(Daz x conj(S)), then Re(Del x conj(S)). The peak
 // test and the sum for the mean run in the first of the three cycles, and the three products of a new
-// peak are latched as they leave the multiplier pipeline four cycles later.
+// peak are latched as they leave the multiplier pipeline four cycles later. A second scan follows
+// at once, reading one hypothesis a cycle, and looks for a value away from the peak that reaches
+// half of it. scan_done waits for its end.
 module acq_detector (
     input  logic               clk,
     input  logic               reset_n,
     input  logic               scan_start,
     output logic               scan_done,
+    output logic               check_reject,
 
     output logic               scan_read,
     output logic [7:0]         scan_address,
@@ -33,22 +36,29 @@
     output logic signed [32:0] scan_num_el
 );
 
-    // Read issue, one hypothesis every three cycles
+    // Read issue, one hypothesis every three cycles, then one a cycle in the second scan
     logic       issuing;
+    logic       checking;
     logic [1:0] spacing;
     logic [7:0] next_address;
 
     always_ff @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
             issuing <= 1'b0;
+            checking <= 1'b0;
             spacing <= 2'd0;
             next_address <= 8'd0;
             scan_read <= 1'b0;
             scan_address <= 8'd0;
         end else begin
             scan_read <= 1'b0;
+            // The read of hypothesis 255 ends each scan, so it toggles the second-scan flag.
+            if (scan_read && scan_address == 8'd255) begin
+                checking <= !checking;
+            end
             if (scan_start) begin
                 issuing <= 1'b1;
+                checking <= 1'b0;
                 spacing <= 2'd0;
                 next_address <= 8'd0;
             end else if (issuing) begin
@@ -56,11 +66,11 @@
                     scan_read <= 1'b1;
                     scan_address <= next_address;
                     next_address <= next_address + 8'd1;
-                    if (next_address == 8'd255) begin
+                    if (next_address == 8'd255 && checking) begin
                         issuing <= 1'b0;
                     end
                 end
-                spacing <= (spacing == 2'd2) ? 2'd0 : spacing + 2'd1;
+                spacing <= (checking || spacing == 2'd2) ? 2'd0 : spacing + 2'd1;
             end
         end
     end
@@ -75,7 +85,7 @@
             read_stage <= '0;
             last_stage <= '0;
         end else begin
-            read_stage <= {read_stage[4:1], scan_read};
+            read_stage <= {read_stage[4:1], scan_read && !checking};
             last_stage <= {last_stage[4:1], scan_read && scan_address == 8'd255};
         end
     end
@@ -211,7 +221,35 @@
                     default: scan_num_el <= product_sum;
                 endcase
             end
-            scan_done <= product_last[4];
+            scan_done <= product_last[4] && !checking;
+        end
+    end
+
+    // Second scan. A value more than one hypothesis from the peak that reaches half of it sets the
+    // reject flag. Reads come one a cycle, so when a value is compared, the peak-index flags of the
+    // read after it, its own read and the read before it are in check_peak[1], [2] and [3]. A flag is
+    // taken a cycle after its read, because the index of a peak at the first scan's last hypothesis
+    // is latched only then. Nothing is read before hypothesis 0 or after 255, so hypotheses 0 and 255
+    // are not neighbours. The peak, the total and the products above see none of these reads.
+    logic [3:1] check_stage;
+    logic [3:1] check_peak;
+    logic       near;
+
+    assign near = |check_peak;
+
+    always_ff @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            check_stage <= '0;
+            check_peak <= '0;
+            check_reject <= 1'b0;
+        end else begin
+            check_stage <= {check_stage[2:1], scan_read && checking};
+            check_peak <= {check_peak[2:1], check_stage[1] && address_stage[1] == scan_index};
+            if (scan_start) begin
+                check_reject <= 1'b0;
+            end else if (check_stage[3] && !near && {nc_data, 1'b0} >= {1'b0, scan_peak}) begin
+                check_reject <= 1'b1;
+            end
         end
     end
 
diff -ruN a/rtl/acq_registers.sv b/rtl/acq_registers.sv
--- a/rtl/acq_registers.sv
+++ b/rtl/acq_registers.sv
@@ -47,6 +47,7 @@
     input  logic              status_aborted,
     input  logic              status_refused,
     input  logic              status_agc_settled,
+    input  logic              status_sidelobe_rejected,
     input  logic [7:0]        status_bin,
     input  logic              dm_valid,
     input  logic              gc_valid,
@@ -418,7 +419,7 @@
 
     // Revision code
     acq_revision_code #(
-        .CODE (8'h10)
+        .CODE (8'h11)
     ) u_revision_code (
         .code (revision_code)
     );
@@ -428,7 +429,7 @@
         register_value = '0;
         case (reg_address)
             STATUS: begin
-                register_value = {16'd0, status_bin, status_agc_settled, status_refused, gc_valid, dm_valid,
+                register_value = {15'd0, status_sidelobe_rejected, status_bin, status_agc_settled, status_refused, gc_valid, dm_valid,
                     status_aborted, status_not_found, status_found, status_busy};
             end
             CAL_AZ: register_value = {6'd0, coefficient_az_imag, 6'd0, coefficient_az_real};
diff -ruN a/rtl/acq_sequencer.sv b/rtl/acq_sequencer.sv
--- a/rtl/acq_sequencer.sv
+++ b/rtl/acq_sequencer.sv
@@ -54,6 +54,7 @@
     input  logic [31:0]        scan_peak,
     input  logic [7:0]         scan_index,
     input  logic [31:0]        scan_mean,
+    input  logic               check_reject,
 
     // front-end commands
     output logic               nco_valid,
@@ -75,6 +76,7 @@
     output logic               status_aborted,
     output logic               status_refused,
     output logic               status_agc_settled,
+    output logic               status_sidelobe_rejected,
     output logic [7:0]         status_bin,
     output logic [31:0]        last_peak,
     output logic [7:0]         last_peak_index,
@@ -85,7 +87,8 @@
 
     // A start copies the settings into working registers, sends the gain and the first NCO word,
     // and runs the AGC rounds and then one dwell per bin. After each dwell the running mean is
-    // updated and the detection test applied over about a dozen cycles. The best passing bin is
+    // updated and the detection test applied over about a dozen cycles, together with the
+    // detector's non-adjacent peak test. The best passing bin is
     // dwelt on again, and a pass there raises detect, after which the sequencer stays busy until
     // both outputs have been accepted.
 
@@ -168,6 +171,7 @@
     logic [2:0]         product_step;
     logic               floor_met;
     logic               peak_better;
+    logic               threshold_met;
     logic               pass;
     logic               handoff_owed;
     logic               pointing_owed;
@@ -275,6 +279,7 @@
             status_aborted <= 1'b0;
             status_refused <= 1'b0;
             status_agc_settled <= 1'b0;
+            status_sidelobe_rejected <= 1'b0;
             last_peak <= '0;
             last_peak_index <= '0;
             last_peak_bin <= '0;
@@ -314,6 +319,7 @@
                         status_aborted <= 1'b0;
                         status_refused <= 1'b0;
                         status_agc_settled <= 1'b0;
+                        status_sidelobe_rejected <= 1'b0;
                         settle_count <= {1'b0, settle} + PIPELINE_STAGES;
                         after_settle <= (agc_rounds != 6'd0) ? AFTER_AGC : AFTER_SEND;
                         state <= SETTLE;
@@ -416,6 +422,9 @@
                 end
 
                 COMPARE: begin
+                    if (threshold_met && check_reject) begin
+                        status_sidelobe_rejected <= 1'b1;
+                    end
                     state <= DECIDE;
                 end
 
@@ -472,6 +481,7 @@
     // stages work on local registers. The threshold product is formed as two 24-bit halves and
     // compared in halves, because 40-bit carry chains do not fit the cycle.
     assign scaled_peak = {4'd0, last_peak, 4'd0};
+    assign threshold_met = floor_met && (greater_high || (equal_high && greater_low));
 
     // The mean update adds in two halves over two cycles. The result always lies between the old
     // mean and the dwell mean, so 32 bits hold it.
@@ -539,7 +549,7 @@
                     greater_low <= scaled_peak[19:0] > product[19:0];
                 end
                 COMPARE: begin
-                    pass <= floor_met && (greater_high || (equal_high && greater_low));
+                    pass <= threshold_met && !check_reject;
                 end
                 default: begin
                 end
diff -ruN a/rtl/acq_top.sv b/rtl/acq_top.sv
--- a/rtl/acq_top.sv
+++ b/rtl/acq_top.sv
@@ -393,6 +393,7 @@
     // Detector
     logic               scan_start;
     logic               scan_done;
+    logic               check_reject;
     logic [31:0]        scan_peak;
     logic [7:0]         scan_index;
     logic [31:0]        scan_mean;
@@ -405,6 +406,7 @@
         .reset_n        (core_reset_n),
         .scan_start     (scan_start),
         .scan_done      (scan_done),
+        .check_reject   (check_reject),
         .scan_read      (scan_read),
         .scan_address   (scan_address),
         .sum_data       (sum_data),
@@ -556,6 +558,7 @@
     logic               status_aborted;
     logic               status_refused;
     logic               status_agc_settled;
+    logic               status_sidelobe_rejected;
     logic [7:0]         status_bin;
     logic [31:0]        last_peak;
     logic [7:0]         last_peak_index;
@@ -612,6 +615,7 @@
         .scan_peak                (scan_peak),
         .scan_index               (scan_index),
         .scan_mean                (scan_mean),
+        .check_reject             (check_reject),
         .nco_valid                (nco_valid),
         .nco_freq                 (nco_freq),
         .agc_valid                (agc_valid),
@@ -627,6 +631,7 @@
         .status_aborted           (status_aborted),
         .status_refused           (status_refused),
         .status_agc_settled       (status_agc_settled),
+        .status_sidelobe_rejected (status_sidelobe_rejected),
         .status_bin               (status_bin),
         .last_peak                (last_peak),
         .last_peak_index          (last_peak_index),
@@ -750,6 +755,7 @@
         .status_aborted      (status_aborted),
         .status_refused      (status_refused),
         .status_agc_settled  (status_agc_settled),
+        .status_sidelobe_rejected (status_sidelobe_rejected),
         .status_bin          (status_bin),
         .dm_valid            (dm_valid),
         .gc_valid            (gc_valid),
