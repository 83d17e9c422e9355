// Beacon Doppler rate estimator

module beacon_estimator (
    input  logic        clk,
    input  logic        rst_n,

    // control
    input  logic        beacon_enable,
    input  logic [8:0]  beacon_select,
    input  logic [3:0]  average_shift,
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
    logic        update_usable;
    logic [26:0] update_rate;

    logic        taken;
    logic        qualified;
    logic        restart_count;
    logic        primed;
    logic [6:0]  count;
    logic        accumulate;
    logic        candidate_due;
    logic        candidate_load;
    logic [3:0]  shift;
    logic signed [43:0] difference;
    logic signed [42:0] step;
    logic [42:0] average_next;
    logic [42:0] average;
    logic [26:0] candidate;

    // Pick the selected lane
    assign wb_valid = beacon_select[8] ? lane1_wb_valid : lane0_wb_valid;
    assign wb_id = beacon_select[8] ? lane1_wb_id : lane0_wb_id;
    assign wb_rate = beacon_select[8] ? lane1_wb_rate : lane0_wb_rate;
    assign wb_lock_read = beacon_select[8] ? lane1_wb_lock_read : lane0_wb_lock_read;
    assign wb_lock_new = beacon_select[8] ? lane1_wb_lock_new : lane0_wb_lock_new;
    assign wb_restart = beacon_select[8] ? lane1_wb_restart : lane0_wb_restart;

    assign selected = beacon_enable && wb_valid && (wb_id == beacon_select[7:0]);

    assign usable = wb_lock_read && wb_lock_new && !wb_restart;

    // Register a write-back of the beacon
    // The lanes announce a write-back one edge before the SRAM write, so the
    // rate still updates at the write edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_usable <= 1'b0;
        end else begin
            update_valid <= selected && !beacon_select_written;
            update_usable <= usable;
        end
    end

    always_ff @(posedge clk) begin
        update_rate <= wb_rate;
    end

    // Classify the write-back at the write edge
    // A reselection or a disable at the write edge drops the write-back. Like
    // an unlocked or restart write-back, it throws the candidate away.
    assign taken = update_valid && beacon_enable && !beacon_select_written;
    assign qualified = taken && update_usable;
    assign restart_count = beacon_select_written || !beacon_enable || (taken && !update_usable);

    // Count qualified write-backs
    // The count wraps from 127 to 0 at the write-back that publishes. Only a
    // reselection restarts the average, so that a fade or a restart of the
    // beacon never lets one noisy rate prime it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            primed <= 1'b0;
            count <= 7'd0;
        end else begin
            if (beacon_select_written) begin
                primed <= 1'b0;
            end else if (qualified) begin
                primed <= 1'b1;
            end
            if (restart_count) begin
                count <= 7'd0;
            end else if (qualified) begin
                count <= count + 7'd1;
            end
        end
    end

    // Publish the candidate after 127 further qualified write-backs
    // A reselection clears the rate, so that the old beacon's rate never
    // meets the scales written for the new one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beacon_rate <= 27'd0;
        end else if (beacon_select_written) begin
            beacon_rate <= 27'd0;
        end else if (qualified && (count == 7'd127)) begin
            beacon_rate <= candidate;
        end
    end

    // Take the distance from the average to the new rate
    // The average and the candidate follow one and two edges later, which is
    // safe because beacon write-backs are at least three edges apart, even
    // across a reselection. A shift of zero loads the rate into an unprimed
    // average.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulate <= 1'b0;
            candidate_due <= 1'b0;
            candidate_load <= 1'b0;
        end else begin
            accumulate <= qualified;
            candidate_due <= qualified && (count == 7'd0);
            candidate_load <= candidate_due;
        end
    end

    always_ff @(posedge clk) begin
        difference <= {update_rate[26], update_rate, 16'd0} - {average[42], average};
        shift <= primed ? average_shift : 4'd0;
    end

    // Move the average by the shifted distance
    // The sum stays between the old average and the new rate, so it fits in
    // 43 bits and the rounded candidate never needs saturation.
    assign step = 43'(difference >>> shift);
    assign average_next = average + step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            average <= 43'd0;
        end else if (accumulate) begin
            average <= average_next;
        end
    end

    // Round the average to the rate unit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate <= 27'd0;
        end else if (candidate_load) begin
            candidate <= average[42:16] + {26'd0, average[15]};
        end
    end

endmodule
