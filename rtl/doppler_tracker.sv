// Doppler tracker top

module doppler_tracker #(
    parameter int CORDIC_ITERATIONS = 14
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               ring_clk,
    input  logic               ring_rst_n,

    // channelizer lanes
    input  logic               ch0_valid,
    input  logic [7:0]         ch0_id,
    input  logic signed [11:0] ch0_i,
    input  logic signed [11:0] ch0_q,
    input  logic               ch1_valid,
    input  logic [7:0]         ch1_id,
    input  logic signed [11:0] ch1_i,
    input  logic signed [11:0] ch1_q,

    // demodulator outputs
    output logic               dm0_valid,
    output logic [7:0]         dm0_id,
    output logic signed [13:0] dm0_i,
    output logic signed [13:0] dm0_q,
    output logic               dm0_lock,
    output logic               dm1_valid,
    output logic [7:0]         dm1_id,
    output logic signed [13:0] dm1_i,
    output logic signed [13:0] dm1_q,
    output logic               dm1_lock,

    // register ring
    input  logic               ring_in_valid,
    input  logic               ring_in_sop,
    input  logic [7:0]         ring_in_data,
    output logic               ring_out_valid,
    output logic               ring_out_sop,
    output logic [7:0]         ring_out_data,

    // test
    input  logic               scan_en,
    input  logic               test_mode,
    input  logic [7:0]         scan_in,
    output logic [7:0]         scan_out
);

    logic        core_rst_n;
    logic        ring_domain_rst_n;

    logic        lane0_enable;
    logic        lane1_enable;
    logic        beacon_enable;
    logic [8:0]  beacon_select;
    logic [3:0]  average_shift;
    logic        beacon_select_written;
    logic [26:0] beacon_rate;
    logic        sweep_done;

    logic        lane0_wb_valid;
    logic [7:0]  lane0_wb_id;
    logic [26:0] lane0_wb_rate;
    logic        lane0_wb_lock_read;
    logic        lane0_wb_lock_new;
    logic        lane0_wb_restart;
    logic        lane0_sweep_done;
    logic        lane0_gate_open;

    logic        lane1_wb_valid;
    logic [7:0]  lane1_wb_id;
    logic [26:0] lane1_wb_rate;
    logic        lane1_wb_lock_read;
    logic        lane1_wb_lock_new;
    logic        lane1_wb_restart;
    logic        lane1_sweep_done;
    logic        lane1_gate_open;

    // ring bytes between stations
    logic        global_out_valid;
    logic        global_out_sop;
    logic [7:0]  global_out_data;
    logic        lane0_out_valid;
    logic        lane0_out_sop;
    logic [7:0]  lane0_out_data;

    // global station crossing
    logic        global_request;
    logic [1:0]  global_request_op;
    logic [8:0]  global_request_address;
    logic [31:0] global_request_data;
    logic        global_acknowledge;
    logic [31:0] global_read_data;
    logic        global_core_running;
    logic        global_core_ready;
    logic        global_reg_valid;
    logic [1:0]  global_reg_op;
    logic [8:0]  global_reg_addr;
    logic [31:0] global_reg_wdata;
    logic        global_reg_done;
    logic [31:0] global_reg_rdata;

    // lane 0 station crossing
    logic        lane0_request;
    logic [1:0]  lane0_request_op;
    logic [8:0]  lane0_request_address;
    logic [31:0] lane0_request_data;
    logic        lane0_acknowledge;
    logic [31:0] lane0_read_data;
    logic        lane0_core_running;
    logic        lane0_core_ready;
    logic        lane0_reg_valid;
    logic [1:0]  lane0_reg_op;
    logic [8:0]  lane0_reg_addr;
    logic [31:0] lane0_reg_wdata;
    logic        lane0_reg_done;
    logic [31:0] lane0_reg_rdata;

    // lane 1 station crossing
    logic        lane1_request;
    logic [1:0]  lane1_request_op;
    logic [8:0]  lane1_request_address;
    logic [31:0] lane1_request_data;
    logic        lane1_acknowledge;
    logic [31:0] lane1_read_data;
    logic        lane1_core_running;
    logic        lane1_core_ready;
    logic        lane1_reg_valid;
    logic [1:0]  lane1_reg_op;
    logic [8:0]  lane1_reg_addr;
    logic [31:0] lane1_reg_wdata;
    logic        lane1_reg_done;
    logic [31:0] lane1_reg_rdata;

    // Scan chains are stitched after placement, so the RTL ties scan_out low
    assign scan_out = 8'd0;

    // Synchronize resets
    reset_sync u_core_reset_sync (
        .clk(clk),
        .test_mode(test_mode),
        .rst_n_in(rst_n),
        .rst_n_out(core_rst_n)
    );

    reset_sync u_ring_reset_sync (
        .clk(ring_clk),
        .test_mode(test_mode),
        .rst_n_in(ring_rst_n),
        .rst_n_out(ring_domain_rst_n)
    );

    // Lanes
    lane #(
        .CORDIC_ITERATIONS(CORDIC_ITERATIONS)
    ) u_lane0 (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .lane_enable(lane0_enable),
        .in_valid(ch0_valid),
        .in_id(ch0_id),
        .in_i(ch0_i),
        .in_q(ch0_q),
        .out_valid(dm0_valid),
        .out_id(dm0_id),
        .out_i(dm0_i),
        .out_q(dm0_q),
        .out_lock(dm0_lock),
        .beacon_rate(beacon_rate),
        .beacon_enable(beacon_enable),
        .beacon_in_lane(!beacon_select[8]),
        .beacon_carrier(beacon_select[7:0]),
        .wb_valid(lane0_wb_valid),
        .wb_id(lane0_wb_id),
        .wb_rate(lane0_wb_rate),
        .wb_lock_read(lane0_wb_lock_read),
        .wb_lock_new(lane0_wb_lock_new),
        .wb_restart(lane0_wb_restart),
        .sweep_done(lane0_sweep_done),
        .gate_open(lane0_gate_open),
        .reg_valid(lane0_reg_valid),
        .reg_op(lane0_reg_op),
        .reg_addr(lane0_reg_addr),
        .reg_wdata(lane0_reg_wdata),
        .reg_done(lane0_reg_done),
        .reg_rdata(lane0_reg_rdata)
    );

    lane #(
        .CORDIC_ITERATIONS(CORDIC_ITERATIONS)
    ) u_lane1 (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .lane_enable(lane1_enable),
        .in_valid(ch1_valid),
        .in_id(ch1_id),
        .in_i(ch1_i),
        .in_q(ch1_q),
        .out_valid(dm1_valid),
        .out_id(dm1_id),
        .out_i(dm1_i),
        .out_q(dm1_q),
        .out_lock(dm1_lock),
        .beacon_rate(beacon_rate),
        .beacon_enable(beacon_enable),
        .beacon_in_lane(beacon_select[8]),
        .beacon_carrier(beacon_select[7:0]),
        .wb_valid(lane1_wb_valid),
        .wb_id(lane1_wb_id),
        .wb_rate(lane1_wb_rate),
        .wb_lock_read(lane1_wb_lock_read),
        .wb_lock_new(lane1_wb_lock_new),
        .wb_restart(lane1_wb_restart),
        .sweep_done(lane1_sweep_done),
        .gate_open(lane1_gate_open),
        .reg_valid(lane1_reg_valid),
        .reg_op(lane1_reg_op),
        .reg_addr(lane1_reg_addr),
        .reg_wdata(lane1_reg_wdata),
        .reg_done(lane1_reg_done),
        .reg_rdata(lane1_reg_rdata)
    );

    // Shared units
    assign sweep_done = lane0_sweep_done && lane1_sweep_done;

    global_registers u_global_registers (
        .clk(clk),
        .rst_n(core_rst_n),
        .reg_valid(global_reg_valid),
        .reg_op(global_reg_op),
        .reg_addr(global_reg_addr),
        .reg_wdata(global_reg_wdata),
        .reg_done(global_reg_done),
        .reg_rdata(global_reg_rdata),
        .lane0_enable(lane0_enable),
        .lane1_enable(lane1_enable),
        .beacon_enable(beacon_enable),
        .beacon_select(beacon_select),
        .average_shift(average_shift),
        .beacon_select_written(beacon_select_written),
        .beacon_rate(beacon_rate),
        .sweep_done(sweep_done),
        .lane0_gate_open(lane0_gate_open),
        .lane1_gate_open(lane1_gate_open)
    );

    beacon_estimator u_beacon_estimator (
        .clk(clk),
        .rst_n(core_rst_n),
        .beacon_enable(beacon_enable),
        .beacon_select(beacon_select),
        .average_shift(average_shift),
        .beacon_select_written(beacon_select_written),
        .lane0_wb_valid(lane0_wb_valid),
        .lane0_wb_id(lane0_wb_id),
        .lane0_wb_rate(lane0_wb_rate),
        .lane0_wb_lock_read(lane0_wb_lock_read),
        .lane0_wb_lock_new(lane0_wb_lock_new),
        .lane0_wb_restart(lane0_wb_restart),
        .lane1_wb_valid(lane1_wb_valid),
        .lane1_wb_id(lane1_wb_id),
        .lane1_wb_rate(lane1_wb_rate),
        .lane1_wb_lock_read(lane1_wb_lock_read),
        .lane1_wb_lock_new(lane1_wb_lock_new),
        .lane1_wb_restart(lane1_wb_restart),
        .beacon_rate(beacon_rate)
    );

    // Ring stations, global first
    ring_station #(
        .STATION(2'd0)
    ) u_station_global (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_domain_rst_n),
        .in_valid(ring_in_valid),
        .in_sop(ring_in_sop),
        .in_data(ring_in_data),
        .out_valid(global_out_valid),
        .out_sop(global_out_sop),
        .out_data(global_out_data),
        .request(global_request),
        .request_op(global_request_op),
        .request_address(global_request_address),
        .request_data(global_request_data),
        .acknowledge(global_acknowledge),
        .read_data(global_read_data),
        .core_running(global_core_running),
        .core_ready(global_core_ready)
    );

    ring_station #(
        .STATION(2'd1)
    ) u_station_lane0 (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_domain_rst_n),
        .in_valid(global_out_valid),
        .in_sop(global_out_sop),
        .in_data(global_out_data),
        .out_valid(lane0_out_valid),
        .out_sop(lane0_out_sop),
        .out_data(lane0_out_data),
        .request(lane0_request),
        .request_op(lane0_request_op),
        .request_address(lane0_request_address),
        .request_data(lane0_request_data),
        .acknowledge(lane0_acknowledge),
        .read_data(lane0_read_data),
        .core_running(lane0_core_running),
        .core_ready(lane0_core_ready)
    );

    ring_station #(
        .STATION(2'd2)
    ) u_station_lane1 (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_domain_rst_n),
        .in_valid(lane0_out_valid),
        .in_sop(lane0_out_sop),
        .in_data(lane0_out_data),
        .out_valid(ring_out_valid),
        .out_sop(ring_out_sop),
        .out_data(ring_out_data),
        .request(lane1_request),
        .request_op(lane1_request_op),
        .request_address(lane1_request_address),
        .request_data(lane1_request_data),
        .acknowledge(lane1_acknowledge),
        .read_data(lane1_read_data),
        .core_running(lane1_core_running),
        .core_ready(lane1_core_ready)
    );

    // Core sides of the crossings
    ring_crossing_core u_crossing_global (
        .clk(clk),
        .rst_n(core_rst_n),
        .request(global_request),
        .request_op(global_request_op),
        .request_address(global_request_address),
        .request_data(global_request_data),
        .acknowledge(global_acknowledge),
        .read_data(global_read_data),
        .core_running(global_core_running),
        .core_ready(global_core_ready),
        .sweep_done(sweep_done),
        .reg_valid(global_reg_valid),
        .reg_op(global_reg_op),
        .reg_addr(global_reg_addr),
        .reg_wdata(global_reg_wdata),
        .reg_done(global_reg_done),
        .reg_rdata(global_reg_rdata)
    );

    ring_crossing_core u_crossing_lane0 (
        .clk(clk),
        .rst_n(core_rst_n),
        .request(lane0_request),
        .request_op(lane0_request_op),
        .request_address(lane0_request_address),
        .request_data(lane0_request_data),
        .acknowledge(lane0_acknowledge),
        .read_data(lane0_read_data),
        .core_running(lane0_core_running),
        .core_ready(lane0_core_ready),
        .sweep_done(lane0_sweep_done),
        .reg_valid(lane0_reg_valid),
        .reg_op(lane0_reg_op),
        .reg_addr(lane0_reg_addr),
        .reg_wdata(lane0_reg_wdata),
        .reg_done(lane0_reg_done),
        .reg_rdata(lane0_reg_rdata)
    );

    ring_crossing_core u_crossing_lane1 (
        .clk(clk),
        .rst_n(core_rst_n),
        .request(lane1_request),
        .request_op(lane1_request_op),
        .request_address(lane1_request_address),
        .request_data(lane1_request_data),
        .acknowledge(lane1_acknowledge),
        .read_data(lane1_read_data),
        .core_running(lane1_core_running),
        .core_ready(lane1_core_ready),
        .sweep_done(lane1_sweep_done),
        .reg_valid(lane1_reg_valid),
        .reg_op(lane1_reg_op),
        .reg_addr(lane1_reg_addr),
        .reg_wdata(lane1_reg_wdata),
        .reg_done(lane1_reg_done),
        .reg_rdata(lane1_reg_rdata)
    );

endmodule
