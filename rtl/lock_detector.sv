// Lock detector
module lock_detector #(
    parameter int CORDIC_ITERATIONS = 14
) (
    input  logic        clk,
    input  logic [11:0] accumulator,
    input  logic        lock,
    input  logic [13:0] sample_i,
    input  logic [13:0] sample_q,
    output logic [11:0] accumulator_next,
    output logic        lock_next
);

    localparam int STAGES = (CORDIC_ITERATIONS + 1) / 2;
    localparam int HIT_EDGE = STAGES + 5;
    localparam int UPDATE_EDGE = STAGES + 6;
    localparam int NEXT_EDGE = STAGES + 8;

    logic [11:0] accumulator_pipe [4:HIT_EDGE];
    logic        lock_pipe [4:HIT_EDGE];
    logic [12:0] half_magnitude_i;
    logic [13:0] absolute_i;
    logic [13:0] magnitude_q;
    logic        hit;
    logic [12:0] raised;
    logic [11:0] accumulator_update;
    logic        lock_update;
    logic [11:0] accumulator_result [UPDATE_EDGE:NEXT_EDGE];
    logic        lock_result [UPDATE_EDGE:NEXT_EDGE];

    // Carry the stored state
    always_ff @(posedge clk) begin
        accumulator_pipe[4] <= accumulator;
        lock_pipe[4] <= lock;
        for (int edge_index = 5; edge_index <= HIT_EDGE; edge_index++) begin
            accumulator_pipe[edge_index] <= accumulator_pipe[edge_index-1];
            lock_pipe[edge_index] <= lock_pipe[edge_index-1];
        end
    end

    // Take magnitudes
    // Only half of the in-phase magnitude is kept, because |I| >= 2|Q| and
    // |I| >= 64 hold exactly when |I|/2, rounded down, is at least |Q| and 32.
    assign absolute_i = sample_i[13] ? 14'd0 - sample_i : sample_i;

    always_ff @(posedge clk) begin
        half_magnitude_i <= absolute_i[13:1];
        magnitude_q <= sample_q[13] ? 14'd0 - sample_q : sample_q;
    end

    // Test for an in-phase sample
    always_ff @(posedge clk) begin
        hit <= ({1'b0, half_magnitude_i} >= magnitude_q) && (half_magnitude_i >= 13'd32);
    end

    // Update the accumulator with hysteresis
    assign raised = {1'b0, accumulator_pipe[HIT_EDGE]} + 13'd32;

    always_comb begin
        if (hit) begin
            accumulator_update = raised[12] ? 12'd4095 : raised[11:0];
        end else begin
            accumulator_update = (accumulator_pipe[HIT_EDGE] >= 12'd96) ? accumulator_pipe[HIT_EDGE] - 12'd96 : 12'd0;
        end
        if (lock_pipe[HIT_EDGE]) begin
            lock_update = accumulator_update >= 12'd1024;
        end else begin
            lock_update = accumulator_update >= 12'd3072;
        end
    end

    always_ff @(posedge clk) begin
        accumulator_result[UPDATE_EDGE] <= accumulator_update;
        lock_result[UPDATE_EDGE] <= lock_update;
        for (int edge_index = UPDATE_EDGE + 1; edge_index <= NEXT_EDGE; edge_index++) begin
            accumulator_result[edge_index] <= accumulator_result[edge_index-1];
            lock_result[edge_index] <= lock_result[edge_index-1];
        end
    end

    assign accumulator_next = accumulator_result[NEXT_EDGE];
    assign lock_next = lock_result[NEXT_EDGE];

endmodule
