// Register crossing, ring side

module ring_crossing_ring (
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    // access from the station
    input  logic        start,
    input  logic [1:0]  start_op,
    input  logic [8:0]  start_address,
    input  logic [31:0] start_data,
    output logic        busy,
    output logic        complete,
    output logic        core_running_seen,
    output logic        core_ready_seen,

    // held access to the core side
    output logic        request,
    output logic [1:0]  request_op,
    output logic [8:0]  request_address,
    output logic [31:0] request_data,

    // core side state
    input  logic        acknowledge,
    input  logic        core_running,
    input  logic        core_ready
);

    logic acknowledge_seen;
    logic core_up;

    // Synchronize core state
    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_running_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(core_running),
        .q(core_running_seen)
    );

    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_ready_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(core_ready),
        .q(core_ready_seen)
    );

    // Synchronize acknowledge
    // Resets to 1 so that after a ring reset no request is raised until the
    // core side is seen to have lowered an acknowledge left from before.
    sync_2ff #(
        .RESET_VALUE(1'b1)
    ) u_acknowledge_sync (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .d(acknowledge),
        .q(acknowledge_seen)
    );

    assign core_up = core_running_seen && core_ready_seen;

    assign busy = request || acknowledge_seen;

    assign complete = request && acknowledge_seen && core_up;

    // Raise request on start, lower it when done or when the core is reset
    // The station starts an access only while the crossing is idle and the
    // core is seen up, so start needs no check here.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            request <= 1'b0;
        end else if (!core_up) begin
            request <= 1'b0;
        end else if (acknowledge_seen) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end
    end

    // Hold the access while request is high
    always_ff @(posedge ring_clk) begin
        if (start) begin
            request_op <= start_op;
            request_address <= start_address;
            request_data <= start_data;
        end
    end

endmodule
