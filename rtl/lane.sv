// Carrier tracking lane
module lane #(
    parameter int CORDIC_ITERATIONS = 14
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        lane_enable,
    input  logic        in_valid,
    input  logic [7:0]  in_id,
    input  logic [11:0] in_i,
    input  logic [11:0] in_q,
    output logic        out_valid,
    output logic [7:0]  out_id,
    output logic [13:0] out_i,
    output logic [13:0] out_q,
    output logic        out_lock,
    input  logic [26:0] beacon_rate,
    input  logic        beacon_enable,
    input  logic        beacon_in_lane,
    input  logic [7:0]  beacon_carrier,
    output logic        wb_valid,
    output logic [7:0]  wb_id,
    output logic [26:0] wb_rate,
    output logic        wb_lock_read,
    output logic        wb_lock_new,
    output logic        wb_restart,
    output logic        sweep_done,
    output logic        gate_open,
    input  logic        reg_valid,
    input  logic [1:0]  reg_op,
    input  logic [8:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_done,
    output logic [31:0] reg_rdata
);

    localparam int STAGES = (CORDIC_ITERATIONS + 1) / 2;
    localparam int OUTPUT_EDGE = STAGES + 3;
    localparam int RESULT_EDGE = STAGES + 8;

    logic        gated_clk;

    logic        read_select;
    logic [7:0]  sample_id;
    logic [11:0] sample_i;
    logic [11:0] sample_q;
    logic [7:0]  load_id;
    logic        collision;
    logic        idle;
    logic        restart;

    logic        cfg_request;
    logic        cfg_done;
    logic [31:0] cfg_rdata;
    logic        cfg_select;
    logic        cfg_write;
    logic [7:0]  cfg_address;
    logic [31:0] cfg_data;
    logic [31:0] cfg_access_read;
    logic [31:0] cfg_read;
    logic [31:0] carrier_word;
    logic        sweep_active;
    logic [7:0]  sweep_address;

    logic [31:0] phase_read;
    logic [31:0] freq_read;
    logic [31:0] integ_read;
    logic [31:0] prev_read;
    logic [31:0] unused_state_access [0:3];

    logic [11:0] delayed_i [1:2];
    logic [11:0] delayed_q [1:2];

    logic [31:0] phase_loaded;
    logic [31:0] freq_loaded;
    logic [26:0] carrier_rate_loaded;
    logic        lock_loaded;
    logic [11:0] accumulator_loaded;
    logic [9:0]  previous_i_loaded;
    logic [9:0]  previous_q_loaded;
    logic [3:0]  proportional_shift;
    logic [3:0]  integral_shift;
    logic [3:0]  fll_shift;
    logic [7:0]  scale_mantissa;
    logic [3:0]  scale_exponent;

    logic [13:0] tag [3:RESULT_EDGE];
    logic        beacon_here;
    logic [RESULT_EDGE+1:3] valid;
    logic [19:0] current [OUTPUT_EDGE+1:RESULT_EDGE];

    logic [19:0] angle;
    logic [19:0] vector_angle;
    logic [19:0] phase_reference;
    logic [13:0] derotated_i;
    logic [13:0] derotated_q;
    logic [19:0] freq_error;
    logic [31:0] proportional;
    logic [27:0] phase_step;
    logic [31:0] phase_next;
    logic [31:0] freq_next;
    logic [26:0] carrier_rate_next;
    logic [11:0] accumulator_next;
    logic        lock_next;

    logic        write_select;
    logic        write_valid;
    logic [7:0]  write_address;
    logic [31:0] write_phase;
    logic [31:0] write_freq;
    logic [31:0] write_integ;
    logic [31:0] write_prev;

    logic        select_write;
    logic [7:0]  monitor_select;
    logic        monitor_copied;
    logic [31:0] monitor_phase;
    logic [31:0] monitor_freq;
    logic [31:0] monitor_integ;
    logic [31:0] monitor_prev;

    // Gate the pipeline clock
    clock_gate lane_gate (
        .clk         (clk),
        .enable      (gate_open),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // Register and admit samples
    lane_input #(
        .CORDIC_ITERATIONS (CORDIC_ITERATIONS)
    ) admission (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (in_valid),
        .in_id       (in_id),
        .in_i        (in_i),
        .in_q        (in_q),
        .lane_enable (lane_enable),
        .sweep_done  (sweep_done),
        .idle        (idle),
        .read_select (read_select),
        .sample_id   (sample_id),
        .sample_i    (sample_i),
        .sample_q    (sample_q),
        .load_id     (load_id),
        .in_flight   (valid),
        .collision   (collision),
        .gate_open   (gate_open)
    );

    // Serve the carrier configuration
    cfg_controller configuration (
        .clk             (clk),
        .rst_n           (rst_n),
        .request         (cfg_request),
        .request_op      (reg_op),
        .request_address (reg_addr[7:0]),
        .request_data    (reg_wdata[27:0]),
        .done            (cfg_done),
        .done_data       (cfg_rdata),
        .port_select     (cfg_select),
        .port_write      (cfg_write),
        .port_address    (cfg_address),
        .port_data       (cfg_data),
        .port_read_data  (cfg_access_read),
        .read_address    (sample_id),
        .read_data       (cfg_read),
        .carrier_word    (carrier_word),
        .sweep_active    (sweep_active),
        .sweep_address   (sweep_address),
        .sweep_done      (sweep_done)
    );

    state_ram #(
        .ACCESS_READ (1'b1)
    ) cfg_ram (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .access_select    (cfg_select),
        .access_write     (cfg_write),
        .access_address   (cfg_address),
        .access_data      (cfg_data),
        .access_read_data (cfg_access_read),
        .read_select      (read_select),
        .read_address     (sample_id),
        .read_data        (cfg_read)
    );

    // Hold the carrier state
    state_ram phase_ram (
        .clk              (gated_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .access_select    (write_select),
        .access_write     (1'b1),
        .access_address   (write_address),
        .access_data      (write_phase),
        .access_read_data (unused_state_access[0]),
        .read_select      (read_select),
        .read_address     (sample_id),
        .read_data        (phase_read)
    );

    state_ram freq_ram (
        .clk              (gated_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .access_select    (write_select),
        .access_write     (1'b1),
        .access_address   (write_address),
        .access_data      (write_freq),
        .access_read_data (unused_state_access[1]),
        .read_select      (read_select),
        .read_address     (sample_id),
        .read_data        (freq_read)
    );

    state_ram prev_ram (
        .clk              (gated_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .access_select    (write_select),
        .access_write     (1'b1),
        .access_address   (write_address),
        .access_data      (write_prev),
        .access_read_data (unused_state_access[2]),
        .read_select      (read_select),
        .read_address     (sample_id),
        .read_data        (prev_read)
    );

    state_ram integ_ram (
        .clk              (gated_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .access_select    (write_select),
        .access_write     (1'b1),
        .access_address   (write_address),
        .access_data      (write_integ),
        .access_read_data (unused_state_access[3]),
        .read_select      (read_select),
        .read_address     (sample_id),
        .read_data        (integ_read)
    );

    // Delay the sample to the derotator
    always_ff @(posedge gated_clk) begin
        delayed_i[1] <= sample_i;
        delayed_q[1] <= sample_q;
        delayed_i[2] <= delayed_i[1];
        delayed_q[2] <= delayed_q[1];
    end

    // Classify the carrier
    assign idle = carrier_word[3:0] == 4'd0;
    assign restart = carrier_word[31:28] != integ_read[31:28];

    // Load the state, zero on a restart
    always_ff @(posedge gated_clk) begin
        phase_loaded <= restart ? 32'd0 : phase_read;
        freq_loaded <= restart ? 32'd0 : freq_read;
        carrier_rate_loaded <= restart ? 27'd0 : integ_read[26:0];
        lock_loaded <= !restart && integ_read[27];
        accumulator_loaded <= restart ? 12'd0 : prev_read[31:20];
        previous_q_loaded <= restart ? 10'd0 : prev_read[19:10];
        previous_i_loaded <= restart ? 10'd0 : prev_read[9:0];
        proportional_shift <= carrier_word[7:4];
        integral_shift <= carrier_word[11:8];
        fll_shift <= carrier_word[15:12];
        scale_mantissa <= carrier_word[23:16];
        scale_exponent <= carrier_word[27:24];
    end

    // Carry the epoch, flags and carrier
    always_ff @(posedge gated_clk) begin
        tag[3] <= {carrier_word[31:28], restart, !restart && integ_read[27], load_id};
        for (int edge_index = 4; edge_index <= RESULT_EDGE; edge_index++) begin
            tag[edge_index] <= tag[edge_index-1];
        end
    end

    // Valid bits run on the free clock so that a closed gate never holds a strobe high.
    // The carriers-in-flight list of lane_input serves as the pipeline's valid bits.

    // Measure the raw angle
    cordic_vector #(
        .CORDIC_ITERATIONS (CORDIC_ITERATIONS)
    ) vector (
        .clk      (gated_clk),
        .sample_i (sample_i),
        .sample_q (sample_q),
        .angle    (vector_angle)
    );

    // Derotate by the stored phase
    nco #(
        .CORDIC_ITERATIONS (CORDIC_ITERATIONS)
    ) oscillator (
        .clk             (gated_clk),
        .phase_read      (phase_read[31:12]),
        .restart         (restart),
        .angle           (angle),
        .phase           (phase_loaded),
        .phase_reference (phase_reference),
        .proportional    (proportional),
        .phase_step      (phase_step),
        .phase_next      (phase_next)
    );

    cordic_rotate #(
        .CORDIC_ITERATIONS (CORDIC_ITERATIONS)
    ) derotator (
        .clk      (gated_clk),
        .sample_i (delayed_i[2]),
        .sample_q (delayed_q[2]),
        .angle    (angle),
        .out_i    (derotated_i),
        .out_q    (derotated_q)
    );

    // Measure frequency error and lock
    freq_discriminator #(
        .CORDIC_ITERATIONS (CORDIC_ITERATIONS)
    ) discriminator (
        .clk        (gated_clk),
        .previous_i (previous_i_loaded),
        .previous_q (previous_q_loaded),
        .current_i  (derotated_i[13:4]),
        .current_q  (derotated_q[13:4]),
        .freq_error (freq_error)
    );

    lock_detector #(
        .CORDIC_ITERATIONS (CORDIC_ITERATIONS)
    ) lock_check (
        .clk              (gated_clk),
        .accumulator      (accumulator_loaded),
        .lock             (lock_loaded),
        .sample_i         (derotated_i),
        .sample_q         (derotated_q),
        .accumulator_next (accumulator_next),
        .lock_next        (lock_next)
    );

    // Filter the errors, aiding every carrier but the beacon
    assign beacon_here = beacon_in_lane && (tag[3][7:0] == beacon_carrier);

    loop_filter #(
        .CORDIC_ITERATIONS (CORDIC_ITERATIONS)
    ) filter (
        .clk                (gated_clk),
        .freq               (freq_loaded),
        .carrier_rate       (carrier_rate_loaded),
        .lock               (lock_loaded),
        .proportional_shift (proportional_shift),
        .integral_shift     (integral_shift),
        .fll_shift          (fll_shift),
        .scale_mantissa     (scale_mantissa),
        .scale_exponent     (scale_exponent),
        .beacon_rate        (beacon_rate),
        .beacon_enable      (beacon_enable),
        .beacon_here        (beacon_here),
        .angle              (vector_angle),
        .phase_reference    (phase_reference),
        .freq_error         (freq_error),
        .proportional       (proportional),
        .phase_step         (phase_step),
        .freq_next          (freq_next),
        .carrier_rate_next  (carrier_rate_next)
    );

    // Carry the derotated sample to the write-back
    always_ff @(posedge gated_clk) begin
        current[OUTPUT_EDGE+1] <= {derotated_q[13:4], derotated_i[13:4]};
        for (int edge_index = OUTPUT_EDGE + 2; edge_index <= RESULT_EDGE; edge_index++) begin
            current[edge_index] <= current[edge_index-1];
        end
    end

    // Drive the output ports
    lane_output output_stage (
        .clk       (clk),
        .rst_n     (rst_n),
        .valid     (valid[OUTPUT_EDGE]),
        .id        (tag[OUTPUT_EDGE][7:0]),
        .sample_i  (derotated_i),
        .sample_q  (derotated_q),
        .lock      (tag[OUTPUT_EDGE][8]),
        .out_valid (out_valid),
        .out_id    (out_id),
        .out_i     (out_i),
        .out_q     (out_q),
        .out_lock  (out_lock)
    );

    // Register the write-back beside the memories
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_select <= 1'b0;
        end else begin
            write_select <= valid[RESULT_EDGE] || sweep_active;
        end
    end

    assign write_valid = valid[RESULT_EDGE+1];

    always_ff @(posedge gated_clk) begin
        if (sweep_active) begin
            write_address <= sweep_address;
            write_phase <= 32'd0;
            write_freq <= 32'd0;
            write_integ <= 32'd0;
            write_prev <= 32'd0;
        end else begin
            write_address <= tag[RESULT_EDGE][7:0];
            write_phase <= phase_next;
            write_freq <= freq_next;
            write_integ <= {tag[RESULT_EDGE][13:10], lock_next, carrier_rate_next};
            write_prev <= {accumulator_next, current[RESULT_EDGE]};
        end
    end

    // Announce the write-back one edge ahead for the beacon estimator
    assign wb_valid = valid[RESULT_EDGE];
    assign wb_id = tag[RESULT_EDGE][7:0];
    assign wb_rate = carrier_rate_next;
    assign wb_lock_read = tag[RESULT_EDGE][8];
    assign wb_lock_new = lock_next;
    assign wb_restart = tag[RESULT_EDGE][9];

    // Serve the lane registers
    lane_monitor monitor (
        .clk          (clk),
        .rst_n        (rst_n),
        .select_write (select_write),
        .select_data  (reg_wdata[7:0]),
        .wb_valid     (write_valid),
        .wb_id        (write_address),
        .wb_phase     (write_phase),
        .wb_freq      (write_freq),
        .wb_integ     (write_integ),
        .wb_prev      (write_prev),
        .select       (monitor_select),
        .copied       (monitor_copied),
        .phase        (monitor_phase),
        .freq         (monitor_freq),
        .integ        (monitor_integ),
        .prev         (monitor_prev)
    );

    lane_registers registers (
        .clk            (clk),
        .rst_n          (rst_n),
        .reg_valid      (reg_valid),
        .reg_op         (reg_op),
        .reg_addr       (reg_addr),
        .reg_done       (reg_done),
        .reg_rdata      (reg_rdata),
        .cfg_request    (cfg_request),
        .cfg_done       (cfg_done),
        .cfg_rdata      (cfg_rdata),
        .collision      (collision),
        .select_write   (select_write),
        .monitor_select (monitor_select),
        .monitor_copied (monitor_copied),
        .monitor_phase  (monitor_phase),
        .monitor_freq   (monitor_freq),
        .monitor_integ  (monitor_integ),
        .monitor_prev   (monitor_prev)
    );

endmodule
