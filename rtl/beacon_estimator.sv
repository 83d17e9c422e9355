// Beacon Doppler rate estimator

module beacon_estimator (
    input  logic        clk,
    input  logic        rst_n,

    // control
    input  logic        beacon_enable,
    input  logic [8:0]  beacon_select,
    input  logic        beacon_select_written,

    // lane 0 write-backs
    input  logic        lane0_wb_valid,
    input  logic [7:0]  lane0_wb_id,
    input  logic [26:0] lane0_wb_rate,
    input  logic        lane0_wb_lock_read,
    input  logic        lane0_wb_lock_new,
    input  logic        lane0_wb_restart,

    // lane 1 write-backs
    input  logic        lane1_wb_valid,
    input  logic [7:0]  lane1_wb_id,
    input  logic [26:0] lane1_wb_rate,
    input  logic        lane1_wb_lock_read,
    input  logic        lane1_wb_lock_new,
    input  logic        lane1_wb_restart,

    output logic [26:0] beacon_rate
);

    logic        wb_valid;
    logic [7:0]  wb_id;
    logic [26:0] wb_rate;
    logic        wb_lock_read;
    logic        wb_lock_new;
    logic        wb_restart;

    logic        selected;
    logic        usable;
    logic        update_valid;
    logic [26:0] update_rate;

    // Pick the selected lane
    assign wb_valid = beacon_select[8] ? lane1_wb_valid : lane0_wb_valid;
    assign wb_id = beacon_select[8] ? lane1_wb_id : lane0_wb_id;
    assign wb_rate = beacon_select[8] ? lane1_wb_rate : lane0_wb_rate;
    assign wb_lock_read = beacon_select[8] ? lane1_wb_lock_read : lane0_wb_lock_read;
    assign wb_lock_new = beacon_select[8] ? lane1_wb_lock_new : lane0_wb_lock_new;
    assign wb_restart = beacon_select[8] ? lane1_wb_restart : lane0_wb_restart;

    assign selected = beacon_enable && wb_valid && (wb_id == beacon_select[7:0]);

    assign usable = wb_lock_read && wb_lock_new && !wb_restart;

    // Register a locked write-back of the beacon
    // The lanes announce a write-back one edge before the SRAM write, so the
    // rate still updates at the write edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= selected && usable && !beacon_select_written;
        end
    end

    always_ff @(posedge clk) begin
        update_rate <= wb_rate;
    end

    // Publish the beacon's rate estimate
    // A reselection or a disable at the write edge drops the write-back and
    // leaves the published rate as it was.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beacon_rate <= 27'd0;
        end else if (update_valid && beacon_enable && !beacon_select_written) begin
            beacon_rate <= update_rate;
        end
    end

endmodule
