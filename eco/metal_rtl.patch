diff --git a/rtl/lane.sv b/rtl/lane.sv
index 593aa08..cbba7e1 100644
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -104,6 +104,7 @@ module lane #(
     logic [26:0] carrier_rate_next;
     logic [11:0] accumulator_next;
     logic        lock_next;
+    logic        handover;
 
     logic        write_select;
     logic        write_valid;
@@ -345,7 +346,8 @@ module lane #(
         .sample_i           (derotated_i),
         .sample_q           (derotated_q),
         .accumulator_next   (accumulator_next),
-        .lock_next          (lock_next)
+        .lock_next          (lock_next),
+        .handover           (handover)
     );
 
     // Filter the errors, aiding every carrier but the beacon
@@ -358,6 +360,7 @@ module lane #(
         .freq               (freq_loaded),
         .carrier_rate       (carrier_rate_loaded),
         .lock               (lock_loaded),
+        .handover           (handover),
         .proportional_shift (proportional_shift),
         .integral_shift     (integral_shift),
         .fll_shift          (fll_shift),
diff --git a/rtl/lock_detector.sv b/rtl/lock_detector.sv
index 6582485..5d49b70 100644
--- a/rtl/lock_detector.sv
+++ b/rtl/lock_detector.sv
@@ -9,7 +9,8 @@ module lock_detector #(
     input  logic [13:0] sample_i,
     input  logic [13:0] sample_q,
     output logic [11:0] accumulator_next,
-    output logic        lock_next
+    output logic        lock_next,
+    output logic        handover
 );
 
     localparam int STAGES = (CORDIC_ITERATIONS + 1) / 2;
@@ -22,6 +23,7 @@ module lock_detector #(
     logic [2:0]  step_shift [4:HIT_EDGE];
     logic [5:0]  hit_step;
     logic [6:0]  miss_step;
+    logic [11:0] handover_level;
     logic [12:0] half_magnitude_i;
     logic [13:0] absolute_i;
     logic [13:0] magnitude_q;
@@ -63,6 +65,20 @@ module lock_detector #(
     assign hit_step = lock_pipe[HIT_EDGE] ? 6'd32 : 6'd32 >> step_shift[HIT_EDGE];
     assign miss_step = lock_pipe[HIT_EDGE] ? 7'd96 : 7'd96 >> step_shift[HIT_EDGE];
 
+    // Hand the carrier from the FLL to the PLL
+    // The FLL stops once the accumulator reaches 3072 in full steps, which is
+    // release 1.0's lock level, while the declaration still waits for the run
+    // of 96 * 2^s hits. It runs again whenever the accumulator falls below.
+    // The comparison is made one edge early and registered beside the hit
+    // edge, so that the update stage's registers take no extra load.
+    // s never exceeds 5, so bit 1 of s is not read while bit 2 is set.
+    assign handover_level = step_shift[HIT_EDGE-1][2] ? 12'd192 >> step_shift[HIT_EDGE-1][0]
+                                                      : 12'd3072 >> step_shift[HIT_EDGE-1][1:0];
+
+    always_ff @(posedge clk) begin
+        handover <= accumulator_pipe[HIT_EDGE-1] >= handover_level;
+    end
+
     // Take magnitudes
     // Only half of the in-phase magnitude is kept, because |I| >= 2|Q| and
     // |I| >= 64 hold exactly when |I|/2, rounded down, is at least |Q| and 32.
diff --git a/rtl/loop_filter.sv b/rtl/loop_filter.sv
index bf5d56b..1bceee6 100644
--- a/rtl/loop_filter.sv
+++ b/rtl/loop_filter.sv
@@ -6,6 +6,7 @@ module loop_filter #(
     input  logic [31:0] freq,
     input  logic [26:0] carrier_rate,
     input  logic        lock,
+    input  logic        handover,
     input  logic [3:0]  proportional_shift,
     input  logic [3:0]  integral_shift,
     input  logic [3:0]  fll_shift,
@@ -169,9 +170,9 @@ module loop_filter #(
         end
     end
 
-    // Scale the FLL assist while unlocked
+    // Scale the FLL assist until the hand-over
     always_ff @(posedge clk) begin
-        if (lock_pipe[FLL_EDGE-1]) begin
+        if (lock_pipe[FLL_EDGE-1] || handover) begin
             fll_term <= 32'sd0;
         end else begin
             fll_term <= $signed({freq_error, 12'd0}) >>> fll_pipe[FLL_EDGE-1];
