diff -ru a/rtl/doppler_tracker.sv b/rtl/doppler_tracker.sv
--- a/rtl/doppler_tracker.sv
+++ b/rtl/doppler_tracker.sv
@@ -47,6 +47,7 @@
 
     logic        core_rst_n;
     logic        ring_domain_rst_n;
+    logic        station_core_rst_n;
 
     logic        lane0_enable;
     logic        lane1_enable;
@@ -149,6 +150,11 @@
         .rst_n_out(ring_domain_rst_n)
     );
 
+    // Core reset for the ring stations
+    // test_mode keeps it out of the ring domain, so that in scan every ring
+    // flop takes its reset from ring_rst_n alone.
+    assign station_core_rst_n = core_rst_n || test_mode;
+
     // Lanes
     lane #(
         .CORDIC_ITERATIONS(CORDIC_ITERATIONS)
@@ -289,7 +295,8 @@
         .acknowledge(global_acknowledge),
         .read_data(global_read_data),
         .core_running(global_core_running),
-        .core_ready(global_core_ready)
+        .core_ready(global_core_ready),
+        .core_rst_n(station_core_rst_n)
     );
 
     ring_station #(
@@ -310,7 +317,8 @@
         .acknowledge(lane0_acknowledge),
         .read_data(lane0_read_data),
         .core_running(lane0_core_running),
-        .core_ready(lane0_core_ready)
+        .core_ready(lane0_core_ready),
+        .core_rst_n(station_core_rst_n)
     );
 
     ring_station #(
@@ -331,7 +339,8 @@
         .acknowledge(lane1_acknowledge),
         .read_data(lane1_read_data),
         .core_running(lane1_core_running),
-        .core_ready(lane1_core_ready)
+        .core_ready(lane1_core_ready),
+        .core_rst_n(station_core_rst_n)
     );
 
     // Core sides of the crossings
diff -ru a/rtl/ring_crossing_ring.sv b/rtl/ring_crossing_ring.sv
--- a/rtl/ring_crossing_ring.sv
+++ b/rtl/ring_crossing_ring.sv
@@ -23,18 +23,25 @@
     // core side state
     input  logic        acknowledge,
     input  logic        core_running,
-    input  logic        core_ready
+    input  logic        core_ready,
+    input  logic        core_rst_n
 );
 
     logic acknowledge_seen;
     logic core_up;
+    logic running_rst_n;
+
+    // Clear the running view on either reset
+    // The core reset clears it at once, so that the station answers ERROR
+    // from its next edge, while the release still passes both flops.
+    assign running_rst_n = ring_rst_n && core_rst_n;
 
     // Synchronize core state
     sync_2ff #(
         .RESET_VALUE(1'b0)
     ) u_running_sync (
         .clk(ring_clk),
-        .rst_n(ring_rst_n),
+        .rst_n(running_rst_n),
         .d(core_running),
         .q(core_running_seen)
     );
diff -ru a/rtl/ring_station.sv b/rtl/ring_station.sv
--- a/rtl/ring_station.sv
+++ b/rtl/ring_station.sv
@@ -22,7 +22,8 @@
     input  logic        acknowledge,
     input  logic [31:0] read_data,
     input  logic        core_running,
-    input  logic        core_ready
+    input  logic        core_ready,
+    input  logic        core_rst_n
 );
 
     localparam logic [1:0] OP_READ = 2'd0;
@@ -282,7 +283,8 @@
         .request_data(request_data),
         .acknowledge(acknowledge),
         .core_running(core_running),
-        .core_ready(core_ready)
+        .core_ready(core_ready),
+        .core_rst_n(core_rst_n)
     );
 
 endmodule
