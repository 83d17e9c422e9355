diff -ru a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -41,6 +41,7 @@
     localparam int RESULT_EDGE = STAGES + 8;
 
     logic        gated_clk;
+    logic        pipeline_active;
 
     logic        read_select;
     logic [7:0]  sample_id;
@@ -125,7 +126,7 @@
     // Gate the pipeline clock
     clock_gate lane_gate (
         .clk         (clk),
-        .enable      (gate_open),
+        .enable      (gate_open && (pipeline_active || write_select)),
         .test_enable (test_mode),
         .gated_clk   (gated_clk)
     );
@@ -150,7 +151,8 @@
         .load_id     (load_id),
         .in_flight   (valid),
         .collision   (collision),
-        .gate_open   (gate_open)
+        .gate_open   (gate_open),
+        .pipeline_active (pipeline_active)
     );
 
     // Serve the carrier configuration
diff -ru a/rtl/lane_input.sv b/rtl/lane_input.sv
--- a/rtl/lane_input.sv
+++ b/rtl/lane_input.sv
@@ -18,7 +18,8 @@
     output logic [7:0]  load_id,
     output logic [(CORDIC_ITERATIONS+1)/2+9:3] in_flight,
     output logic        collision,
-    output logic        gate_open
+    output logic        gate_open,
+    output logic        pipeline_active
 );
 
     localparam int STAGES = (CORDIC_ITERATIONS + 1) / 2;
@@ -124,6 +125,12 @@
     // Share the flight list with the pipeline as its valid bits
     assign in_flight = flight_valid;
 
+    // Clock the pipeline only while it holds a sample
+    // A sample needs the clock from the state read, one edge after the port
+    // register, to its write-back, whose last edge the lane adds. Registers
+    // between samples hold stale values, which no valid bit points at.
+    assign pipeline_active = sample_valid || live_first || live_second || (|flight_valid) || !sweep_done;
+
     // Drain before closing the gate
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
