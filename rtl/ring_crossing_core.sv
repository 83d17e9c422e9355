// Register crossing, core side

module ring_crossing_core (
    input  logic        clk,
    input  logic        rst_n,

    // held access from the ring side
    input  logic        request,
    input  logic [1:0]  request_op,
    input  logic [8:0]  request_address,
    input  logic [31:0] request_data,

    // returned to the ring side
    output logic        acknowledge,
    output logic [31:0] read_data,
    output logic        core_running,
    output logic        core_ready,

    // state of the unit behind this crossing
    input  logic        sweep_done,

    // register access to the unit
    output logic        reg_valid,
    output logic [1:0]  reg_op,
    output logic [8:0]  reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_done,
    input  logic [31:0] reg_rdata
);

    logic request_seen;
    logic request_previous;
    logic waiting;
    logic take;

    // Synchronize request
    // Resets to 1 like request_previous, so that a request still high after a
    // core reset shows no rising edge and is never replayed after the sweep.
    sync_2ff #(
        .RESET_VALUE(1'b1)
    ) u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(request),
        .q(request_seen)
    );

    // Take a request on its rising edge only
    assign take = request_seen && !request_previous && !waiting && !acknowledge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_previous <= 1'b1;
        end else begin
            request_previous <= request_seen;
        end
    end

    // Capture the held access
    always_ff @(posedge clk) begin
        if (take) begin
            reg_op <= request_op;
            reg_addr <= request_address;
            reg_wdata <= request_data;
        end
    end

    // Issue the access and wait for the unit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_valid <= 1'b0;
            waiting <= 1'b0;
        end else begin
            reg_valid <= take;
            if (take) begin
                waiting <= 1'b1;
            end else if (reg_done) begin
                waiting <= 1'b0;
            end
        end
    end

    // Hold read data for the ring side
    always_ff @(posedge clk) begin
        if (waiting && reg_done) begin
            read_data <= reg_rdata;
        end
    end

    // Raise acknowledge when done, lower it after request falls
    // An access whose request fell during a ring reset finishes without an
    // acknowledge, so the ring side never sees a stray pulse.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else if (waiting && reg_done) begin
            acknowledge <= request_seen;
        end else if (!request_seen) begin
            acknowledge <= 1'b0;
        end
    end

    // Report core state to the ring side
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_running <= 1'b0;
            core_ready <= 1'b0;
        end else begin
            core_running <= 1'b1;
            core_ready <= sweep_done;
        end
    end

endmodule
