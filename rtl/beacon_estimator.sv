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
    input  logic [31:0] lane0_wb_freq,
    input  logic        lane0_wb_lock_read,
    input  logic        lane0_wb_lock_new,
    input  logic        lane0_wb_restart,

    // lane 1 write-backs
    input  logic        lane1_wb_valid,
    input  logic [7:0]  lane1_wb_id,
    input  logic [31:0] lane1_wb_freq,
    input  logic        lane1_wb_lock_read,
    input  logic        lane1_wb_lock_new,
    input  logic        lane1_wb_restart,

    output logic [23:0] beacon_rate
);

    logic        wb_valid;
    logic [7:0]  wb_id;
    logic [31:0] wb_freq;
    logic        wb_lock_read;
    logic        wb_lock_new;
    logic        wb_restart;

    logic        selected;
    logic        usable;
    logic        difference_valid;
    logic [31:0] freq_last;
    logic        update_selected;
    logic        update_usable;
    logic [31:0] update_freq;
    logic [31:0] difference;
    logic        difference_fits;
    logic [23:0] difference_scaled;
    logic [24:0] error;
    logic [24:0] step;
    logic [24:0] rate_next;

    // Pick the selected lane
    assign wb_valid = beacon_select[8] ? lane1_wb_valid : lane0_wb_valid;
    assign wb_id = beacon_select[8] ? lane1_wb_id : lane0_wb_id;
    assign wb_freq = beacon_select[8] ? lane1_wb_freq : lane0_wb_freq;
    assign wb_lock_read = beacon_select[8] ? lane1_wb_lock_read : lane0_wb_lock_read;
    assign wb_lock_new = beacon_select[8] ? lane1_wb_lock_new : lane0_wb_lock_new;
    assign wb_restart = beacon_select[8] ? lane1_wb_restart : lane0_wb_restart;

    assign selected = beacon_enable && wb_valid && (wb_id == beacon_select[7:0]);

    assign usable = wb_lock_read && wb_lock_new && !wb_restart;

    // Register the selected write-back and its step
    // The lanes announce a write-back one edge before the SRAM write, so the
    // rate still updates at the write edge with two stages of logic.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_selected <= 1'b0;
        end else begin
            update_selected <= selected && !beacon_select_written;
        end
    end

    always_ff @(posedge clk) begin
        update_usable <= usable;
        update_freq <= wb_freq;
        difference <= wb_freq - freq_last;
    end

    // Scale the frequency step with saturation

    assign difference_fits = (difference[31:19] == {13{1'b0}}) || (difference[31:19] == {13{1'b1}});

    always_comb begin
        if (difference_fits) begin
            difference_scaled = {difference[19:0], 4'd0};
        end else if (difference[31]) begin
            difference_scaled = 24'h800000;
        end else begin
            difference_scaled = 24'h7FFFFF;
        end
    end

    // Smooth the rate by one sixteenth of the error
    assign error = {difference_scaled[23], difference_scaled} - {beacon_rate[23], beacon_rate};

    assign step = {{4{error[24]}}, error[24:4]};

    assign rate_next = {beacon_rate[23], beacon_rate} + step;

    // Track the selected carrier
    // A reselection or a disable restarts only the differencing and leaves
    // the published rate as it was, so aided carriers see no step.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference_valid <= 1'b0;
            beacon_rate <= 24'd0;
        end else if (beacon_select_written || !beacon_enable) begin
            difference_valid <= 1'b0;
        end else if (update_selected) begin
            if (!update_usable) begin
                difference_valid <= 1'b0;
            end else if (!difference_valid) begin
                difference_valid <= 1'b1;
            end else begin
                beacon_rate <= rate_next[23:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (update_selected && update_usable && !beacon_select_written && beacon_enable) begin
            freq_last <= update_freq;
        end
    end

endmodule
