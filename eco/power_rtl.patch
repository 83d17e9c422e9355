diff -ru a/rtl/cfg_controller.sv b/rtl/cfg_controller.sv
--- a/rtl/cfg_controller.sv
+++ b/rtl/cfg_controller.sv
@@ -2,6 +2,7 @@
 module cfg_controller (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
     input  logic        request,
     input  logic [1:0]  request_op,
     input  logic [7:0]  request_address,
@@ -38,6 +39,14 @@
     logic        bypass_second;
     logic [31:0] bypass_word_first;
     logic [31:0] bypass_word_second;
+    logic        request_clk;
+    logic        port_data_load;
+    logic        port_data_clk;
+    logic        done_data_load;
+    logic        done_data_clk;
+    logic        port_data_changed_first;
+    logic        port_data_changed_second;
+    logic        bypass_word_clk;
 
     // Hold the request until the port is free
     always_ff @(posedge clk or negedge rst_n) begin
@@ -50,12 +59,18 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (request) begin
-            pending_op <= request_op;
-            pending_address <= request_address;
-            pending_data <= request_data;
-        end
+    // Copy the request
+    clock_gate request_gate (
+        .clk         (clk),
+        .enable      (request),
+        .test_enable (scan_en),
+        .gated_clk   (request_clk)
+    );
+
+    always_ff @(posedge request_clk) begin
+        pending_op <= request_op;
+        pending_address <= request_address;
+        pending_data <= request_data;
     end
 
     // Sweep, then serve one read-modify-write at a time
@@ -107,23 +122,49 @@
         end
     end
 
-    // Merge the stored epoch
+    // Address the port
     always_ff @(posedge clk) begin
         if (sweep_active) begin
             port_address <= sweep_address;
-            port_data <= 32'd0;
         end else if (step == STEP_IDLE) begin
             port_address <= pending_address;
-        end else if (step == STEP_MERGE) begin
-            done_data <= port_read_data;
-            if (pending_op == OP_RESTART) begin
-                port_data <= {port_read_data[31:28] + 4'd1, port_read_data[27:0]};
-            end else begin
-                port_data <= {port_read_data[31:28], pending_data};
-            end
         end
     end
 
+    // Merge the stored epoch
+    assign port_data_load = sweep_active || (step == STEP_MERGE);
+
+    clock_gate port_data_gate (
+        .clk         (clk),
+        .enable      (port_data_load),
+        .test_enable (scan_en),
+        .gated_clk   (port_data_clk)
+    );
+
+    always_ff @(posedge port_data_clk) begin
+        if (sweep_active) begin
+            port_data <= 32'd0;
+        end else if (pending_op == OP_RESTART) begin
+            port_data <= {port_read_data[31:28] + 4'd1, port_read_data[27:0]};
+        end else begin
+            port_data <= {port_read_data[31:28], pending_data};
+        end
+    end
+
+    // Keep the word read for the answer
+    assign done_data_load = !sweep_active && (step == STEP_MERGE);
+
+    clock_gate done_data_gate (
+        .clk         (clk),
+        .enable      (done_data_load),
+        .test_enable (scan_en),
+        .gated_clk   (done_data_clk)
+    );
+
+    always_ff @(posedge done_data_clk) begin
+        done_data <= port_read_data;
+    end
+
     // Forward a write that lands on the address being read
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -135,7 +176,28 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    // Copy the port data for two edges after it changes
+    // The copies follow port_data one and two edges late, so they can only
+    // change on the two edges after a load of port_data. These flags reset to
+    // 1 so that the copies load on every edge of a reset, as they did ungated.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            port_data_changed_first <= 1'b1;
+            port_data_changed_second <= 1'b1;
+        end else begin
+            port_data_changed_first <= port_data_load;
+            port_data_changed_second <= port_data_changed_first;
+        end
+    end
+
+    clock_gate bypass_word_gate (
+        .clk         (clk),
+        .enable      (port_data_changed_first || port_data_changed_second),
+        .test_enable (scan_en),
+        .gated_clk   (bypass_word_clk)
+    );
+
+    always_ff @(posedge bypass_word_clk) begin
         bypass_word_first <= port_data;
         bypass_word_second <= bypass_word_first;
     end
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
@@ -150,13 +151,15 @@
         .load_id     (load_id),
         .in_flight   (valid),
         .collision   (collision),
-        .gate_open   (gate_open)
+        .gate_open   (gate_open),
+        .pipeline_active (pipeline_active)
     );
 
     // Serve the carrier configuration
     cfg_controller configuration (
         .clk             (clk),
         .rst_n           (rst_n),
+        .scan_en         (scan_en),
         .request         (cfg_request),
         .request_op      (reg_op),
         .request_address (reg_addr[7:0]),
@@ -441,6 +444,7 @@
     lane_monitor monitor (
         .clk          (clk),
         .rst_n        (rst_n),
+        .scan_en      (scan_en),
         .select_write (select_write),
         .select_data  (reg_wdata[7:0]),
         .wb_valid     (write_valid),
@@ -460,6 +464,7 @@
     lane_registers registers (
         .clk            (clk),
         .rst_n          (rst_n),
+        .scan_en        (scan_en),
         .reg_valid      (reg_valid),
         .reg_op         (reg_op),
         .reg_addr       (reg_addr),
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
diff -ru a/rtl/lane_monitor.sv b/rtl/lane_monitor.sv
--- a/rtl/lane_monitor.sv
+++ b/rtl/lane_monitor.sv
@@ -2,6 +2,7 @@
 module lane_monitor (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
     input  logic        select_write,
     input  logic [7:0]  select_data,
     input  logic        wb_valid,
@@ -19,30 +20,46 @@
 );
 
     logic match;
+    logic select_clk;
+    logic copy_clk;
 
     assign match = wb_valid && (wb_id == select);
 
     // Select a carrier, which wins over a write-back in the same cycle
-    always_ff @(posedge clk or negedge rst_n) begin
+    clock_gate select_gate (
+        .clk         (clk),
+        .enable      (select_write || match),
+        .test_enable (scan_en),
+        .gated_clk   (select_clk)
+    );
+
+    always_ff @(posedge select_clk or negedge rst_n) begin
         if (!rst_n) begin
             select <= 8'd0;
             copied <= 1'b0;
-        end else if (select_write) begin
-            select <= select_data;
-            copied <= 1'b0;
-        end else if (match) begin
-            copied <= 1'b1;
+        end else begin
+            if (select_write) begin
+                select <= select_data;
+            end
+            copied <= !select_write;
         end
     end
 
     // Copy the selected write-back
-    always_ff @(posedge clk or negedge rst_n) begin
+    clock_gate copy_gate (
+        .clk         (clk),
+        .enable      (match && !select_write),
+        .test_enable (scan_en),
+        .gated_clk   (copy_clk)
+    );
+
+    always_ff @(posedge copy_clk or negedge rst_n) begin
         if (!rst_n) begin
             phase <= 32'd0;
             freq <= 32'd0;
             integ <= 32'd0;
             prev <= 32'd0;
-        end else if (match && !select_write) begin
+        end else begin
             phase <= wb_phase;
             freq <= wb_freq;
             integ <= wb_integ;
diff -ru a/rtl/lane_registers.sv b/rtl/lane_registers.sv
--- a/rtl/lane_registers.sv
+++ b/rtl/lane_registers.sv
@@ -2,6 +2,7 @@
 module lane_registers (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
     input  logic        reg_valid,
     input  logic [1:0]  reg_op,
     input  logic [8:0]  reg_addr,
@@ -35,6 +36,9 @@
     logic [15:0] collisions;
     logic        local_done;
     logic [31:0] local_rdata;
+    logic        count_collision;
+    logic        collisions_clk;
+    logic        local_rdata_clk;
 
     // Route the carrier words to the controller
     assign cfg_request = reg_valid && !reg_addr[8];
@@ -43,12 +47,21 @@
     assign select_write = local_request && (reg_op == OP_WRITE) && (reg_addr == ADDR_MON_SELECT);
 
     // Count collisions, letting a clear win over a count in the same cycle
-    always_ff @(posedge clk or negedge rst_n) begin
+    assign count_collision = collision && (collisions != 16'hFFFF);
+
+    clock_gate collisions_gate (
+        .clk         (clk),
+        .enable      (clear_collisions || count_collision),
+        .test_enable (scan_en),
+        .gated_clk   (collisions_clk)
+    );
+
+    always_ff @(posedge collisions_clk or negedge rst_n) begin
         if (!rst_n) begin
             collisions <= 16'd0;
         end else if (clear_collisions) begin
             collisions <= 16'd0;
-        end else if (collision && (collisions != 16'hFFFF)) begin
+        end else begin
             collisions <= collisions + 16'd1;
         end
     end
@@ -57,21 +70,32 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             local_done <= 1'b0;
-            local_rdata <= 32'd0;
         end else begin
             local_done <= local_request;
-            if (local_request) begin
-                case (reg_addr)
-                    ADDR_COLLISIONS: local_rdata <= {16'd0, collisions};
-                    ADDR_MON_SELECT: local_rdata <= {24'd0, monitor_select};
-                    ADDR_MON_STATUS: local_rdata <= {23'd0, monitor_copied, monitor_select};
-                    ADDR_MON_PHASE: local_rdata <= monitor_phase;
-                    ADDR_MON_FREQ: local_rdata <= monitor_freq;
-                    ADDR_MON_INTEG: local_rdata <= monitor_integ;
-                    ADDR_MON_PREV: local_rdata <= monitor_prev;
-                    default: local_rdata <= 32'd0;
-                endcase
-            end
+        end
+    end
+
+    clock_gate local_rdata_gate (
+        .clk         (clk),
+        .enable      (local_request),
+        .test_enable (scan_en),
+        .gated_clk   (local_rdata_clk)
+    );
+
+    always_ff @(posedge local_rdata_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            local_rdata <= 32'd0;
+        end else begin
+            case (reg_addr)
+                ADDR_COLLISIONS: local_rdata <= {16'd0, collisions};
+                ADDR_MON_SELECT: local_rdata <= {24'd0, monitor_select};
+                ADDR_MON_STATUS: local_rdata <= {23'd0, monitor_copied, monitor_select};
+                ADDR_MON_PHASE: local_rdata <= monitor_phase;
+                ADDR_MON_FREQ: local_rdata <= monitor_freq;
+                ADDR_MON_INTEG: local_rdata <= monitor_integ;
+                ADDR_MON_PREV: local_rdata <= monitor_prev;
+                default: local_rdata <= 32'd0;
+            endcase
         end
     end
 
diff -ru a/rtl/state_ram.sv b/rtl/state_ram.sv
--- a/rtl/state_ram.sv
+++ b/rtl/state_ram.sv
@@ -52,18 +52,33 @@
         end
     end
 
+    // Gate the access read data only on the free clock
+    // An instance with ACCESS_READ set must take the ungated clock, because
+    // this gate would otherwise sit behind the lane gate.
     if (ACCESS_READ) begin : access_port_read
         logic access_pending;
+        logic access_read_clk;
 
         always_ff @(posedge clk or negedge rst_n) begin
             if (!rst_n) begin
                 access_pending <= 1'b0;
-                access_read_data <= 32'd0;
             end else begin
                 access_pending <= !access_chip_select_n && !access_write;
-                if (access_pending) begin
-                    access_read_data <= access_dout;
-                end
+            end
+        end
+
+        clock_gate access_read_gate (
+            .clk         (clk),
+            .enable      (access_pending),
+            .test_enable (scan_en),
+            .gated_clk   (access_read_clk)
+        );
+
+        always_ff @(posedge access_read_clk or negedge rst_n) begin
+            if (!rst_n) begin
+                access_read_data <= 32'd0;
+            end else begin
+                access_read_data <= access_dout;
             end
         end
     end else begin : access_port_write_only
