diff --git a/rtl/lane.sv b/rtl/lane.sv
index 61fd11c..593aa08 100644
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -338,13 +338,14 @@ module lane #(
     lock_detector #(
         .CORDIC_ITERATIONS (CORDIC_ITERATIONS)
     ) lock_check (
-        .clk              (gated_clk),
-        .accumulator      (accumulator_loaded),
-        .lock             (lock_loaded),
-        .sample_i         (derotated_i),
-        .sample_q         (derotated_q),
-        .accumulator_next (accumulator_next),
-        .lock_next        (lock_next)
+        .clk                (gated_clk),
+        .accumulator        (accumulator_loaded),
+        .lock               (lock_loaded),
+        .proportional_shift (proportional_shift),
+        .sample_i           (derotated_i),
+        .sample_q           (derotated_q),
+        .accumulator_next   (accumulator_next),
+        .lock_next          (lock_next)
     );
 
     // Filter the errors, aiding every carrier but the beacon
diff --git a/rtl/lock_detector.sv b/rtl/lock_detector.sv
index 5ed0bbd..6582485 100644
--- a/rtl/lock_detector.sv
+++ b/rtl/lock_detector.sv
@@ -5,6 +5,7 @@ module lock_detector #(
     input  logic        clk,
     input  logic [11:0] accumulator,
     input  logic        lock,
+    input  logic [3:0]  proportional_shift,
     input  logic [13:0] sample_i,
     input  logic [13:0] sample_q,
     output logic [11:0] accumulator_next,
@@ -18,6 +19,9 @@ module lock_detector #(
 
     logic [11:0] accumulator_pipe [4:HIT_EDGE];
     logic        lock_pipe [4:HIT_EDGE];
+    logic [2:0]  step_shift [4:HIT_EDGE];
+    logic [5:0]  hit_step;
+    logic [6:0]  miss_step;
     logic [12:0] half_magnitude_i;
     logic [13:0] absolute_i;
     logic [13:0] magnitude_q;
@@ -38,6 +42,27 @@ module lock_detector #(
         end
     end
 
+    // Slow the detector for narrow loops
+    // A narrow loop holds only a small frequency error when the FLL stops, so
+    // the run of hits that declares lock grows with kp: 96 * 2^s hits with
+    // s = kp - 5, limited to 0 to 5. A locked carrier keeps the full steps, so
+    // that it loses its lock as fast as before.
+    always_ff @(posedge clk) begin
+        if (proportional_shift <= 4'd5) begin
+            step_shift[4] <= 3'd0;
+        end else if (proportional_shift >= 4'd10) begin
+            step_shift[4] <= 3'd5;
+        end else begin
+            step_shift[4] <= 3'(proportional_shift - 4'd5);
+        end
+        for (int edge_index = 5; edge_index <= HIT_EDGE; edge_index++) begin
+            step_shift[edge_index] <= step_shift[edge_index-1];
+        end
+    end
+
+    assign hit_step = lock_pipe[HIT_EDGE] ? 6'd32 : 6'd32 >> step_shift[HIT_EDGE];
+    assign miss_step = lock_pipe[HIT_EDGE] ? 7'd96 : 7'd96 >> step_shift[HIT_EDGE];
+
     // Take magnitudes
     // Only half of the in-phase magnitude is kept, because |I| >= 2|Q| and
     // |I| >= 64 hold exactly when |I|/2, rounded down, is at least |Q| and 32.
@@ -54,13 +79,13 @@ module lock_detector #(
     end
 
     // Update the accumulator with hysteresis
-    assign raised = {1'b0, accumulator_pipe[HIT_EDGE]} + 13'd32;
+    assign raised = {1'b0, accumulator_pipe[HIT_EDGE]} + 13'(hit_step);
 
     always_comb begin
         if (hit) begin
             accumulator_update = raised[12] ? 12'd4095 : raised[11:0];
         end else begin
-            accumulator_update = (accumulator_pipe[HIT_EDGE] >= 12'd96) ? accumulator_pipe[HIT_EDGE] - 12'd96 : 12'd0;
+            accumulator_update = (accumulator_pipe[HIT_EDGE] >= 12'(miss_step)) ? accumulator_pipe[HIT_EDGE] - 12'(miss_step) : 12'd0;
         end
         if (lock_pipe[HIT_EDGE]) begin
             lock_update = accumulator_update >= 12'd1024;
