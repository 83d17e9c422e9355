// Carrier loop filter
module loop_filter #(
    parameter int CORDIC_ITERATIONS = 14
) (
    input  logic        clk,
    input  logic [31:0] freq,
    input  logic [26:0] carrier_rate,
    input  logic        lock,
    input  logic [3:0]  proportional_shift,
    input  logic [3:0]  integral_shift,
    input  logic [3:0]  fll_shift,
    input  logic [7:0]  scale_mantissa,
    input  logic [3:0]  scale_exponent,
    input  logic [26:0] beacon_rate,
    input  logic        beacon_enable,
    input  logic        beacon_here,
    input  logic [19:0] angle,
    input  logic [19:0] phase_reference,
    input  logic [19:0] freq_error,
    output logic [31:0] proportional,
    output logic [27:0] phase_step,
    output logic [31:0] freq_next,
    output logic [26:0] carrier_rate_next
);

    localparam int STAGES = (CORDIC_ITERATIONS + 1) / 2;
    localparam int ERROR_EDGE = STAGES + 2;
    localparam int PARTIAL_EDGE = STAGES + 4;
    localparam int FLL_EDGE = STAGES + 6;
    localparam int FREQ_EDGE = STAGES + 7;
    localparam int NEXT_EDGE = STAGES + 8;

    logic signed [26:0] rate;
    logic               aid_enable [4:6];
    logic        [7:0]  mantissa;
    logic        [3:0]  exponent [4:6];
    logic signed [31:0] freq_pipe [4:7];
    logic signed [30:0] product_low;
    logic signed [30:0] product_high;
    logic signed [34:0] round_half;
    logic signed [34:0] product_rounded;
    logic signed [31:0] aid [7:PARTIAL_EDGE-1];
    logic signed [31:0] freq_aided [8:PARTIAL_EDGE-1];

    logic signed [26:0] carrier_rate_pipe [4:5];
    logic signed [27:0] rate_offset;
    logic               rate_eight [5:NEXT_EDGE-1];
    logic               rate_bottom [5:NEXT_EDGE-1];
    logic signed [26:0] rate_hold [6:NEXT_EDGE-1];

    logic        [3:0]  integral_pipe [4:ERROR_EDGE];
    logic        [3:0]  proportional_pipe [4:ERROR_EDGE];
    logic        [3:0]  fll_pipe [4:FLL_EDGE-1];
    logic               lock_pipe [4:FLL_EDGE-1];

    logic signed [18:0] phase_error;
    logic signed [31:0] integral;
    logic signed [31:0] step_partial [PARTIAL_EDGE:FREQ_EDGE-1];
    logic signed [31:0] freq_partial [PARTIAL_EDGE:FREQ_EDGE-1];
    logic signed [31:0] fll_term;
    logic signed [31:0] step;
    logic signed [31:0] freq_new;
    logic               step_fits;
    logic               step_high;
    logic signed [26:0] step_clamped;

    // Sample the beacon rate and the state
    always_ff @(posedge clk) begin
        rate <= beacon_rate;
        aid_enable[4] <= beacon_enable && !beacon_here;
        mantissa <= scale_mantissa;
        exponent[4] <= scale_exponent;
        freq_pipe[4] <= freq;
        carrier_rate_pipe[4] <= carrier_rate;
        for (int edge_index = 5; edge_index <= 6; edge_index++) begin
            aid_enable[edge_index] <= aid_enable[edge_index-1];
            exponent[edge_index] <= exponent[edge_index-1];
        end
        for (int edge_index = 5; edge_index <= 7; edge_index++) begin
            freq_pipe[edge_index] <= freq_pipe[edge_index-1];
        end
    end

    // Multiply by the mantissa in two halves
    always_ff @(posedge clk) begin
        product_low <= 31'(rate) * $signed({27'd0, mantissa[3:0]});
        product_high <= 31'(rate) * $signed({27'd0, mantissa[7:4]});
    end

    // Round the scaled rate to nearest
    assign round_half = 35'sd16 <<< exponent[5];

    always_ff @(posedge clk) begin
        product_rounded <= 35'(product_low) + (35'(product_high) <<< 4) + round_half;
    end

    // Shift the aid into frequency units
    always_ff @(posedge clk) begin
        if (aid_enable[6]) begin
            aid[7] <= 32'((product_rounded >>> 5) >>> exponent[6]);
        end else begin
            aid[7] <= 32'sd0;
        end
        for (int edge_index = 8; edge_index < PARTIAL_EDGE; edge_index++) begin
            aid[edge_index] <= aid[edge_index-1];
        end
    end

    // Add the aid to the frequency
    always_ff @(posedge clk) begin
        freq_aided[8] <= freq_pipe[7] + aid[7];
        for (int edge_index = 9; edge_index < PARTIAL_EDGE; edge_index++) begin
            freq_aided[edge_index] <= freq_aided[edge_index-1];
        end
    end

    // Update the rate estimate for a zero step
    // Form Rc + ((8 - Rc) >>> 4) here, because d is ready too late for two
    // more adders. The last stage adds the clamped d to it.
    always_ff @(posedge clk) begin
        carrier_rate_pipe[5] <= carrier_rate_pipe[4];
        rate_offset <= 28'sd8 - 28'(carrier_rate_pipe[4]);
        rate_eight[5] <= carrier_rate_pipe[4][3:0] == 4'd8;
        rate_bottom[5] <= carrier_rate_pipe[4][26:3] == 24'h800000;
        rate_hold[6] <= carrier_rate_pipe[5] + 27'(rate_offset >>> 4);
        for (int edge_index = 6; edge_index < NEXT_EDGE; edge_index++) begin
            rate_eight[edge_index] <= rate_eight[edge_index-1];
            rate_bottom[edge_index] <= rate_bottom[edge_index-1];
        end
        for (int edge_index = 7; edge_index < NEXT_EDGE; edge_index++) begin
            rate_hold[edge_index] <= rate_hold[edge_index-1];
        end
    end

    // Carry the gains to the errors
    always_ff @(posedge clk) begin
        integral_pipe[4] <= integral_shift;
        proportional_pipe[4] <= proportional_shift;
        for (int edge_index = 5; edge_index <= ERROR_EDGE; edge_index++) begin
            integral_pipe[edge_index] <= integral_pipe[edge_index-1];
            proportional_pipe[edge_index] <= proportional_pipe[edge_index-1];
        end
        fll_pipe[4] <= fll_shift;
        lock_pipe[4] <= lock;
        for (int edge_index = 5; edge_index < FLL_EDGE; edge_index++) begin
            fll_pipe[edge_index] <= fll_pipe[edge_index-1];
            lock_pipe[edge_index] <= lock_pipe[edge_index-1];
        end
    end

    // Fold the phase error to half a cycle
    always_ff @(posedge clk) begin
        phase_error <= 19'(angle - phase_reference);
    end

    // Scale the phase error
    always_ff @(posedge clk) begin
        integral <= $signed({{5{phase_error[18]}}, phase_error, 8'd0}) >>> integral_pipe[ERROR_EDGE];
        proportional <= $signed({phase_error[18], phase_error, 12'd0}) >>> proportional_pipe[ERROR_EDGE];
    end

    // Add the integral path to the aid and the frequency
    always_ff @(posedge clk) begin
        step_partial[PARTIAL_EDGE] <= aid[PARTIAL_EDGE-1] + integral;
        freq_partial[PARTIAL_EDGE] <= freq_aided[PARTIAL_EDGE-1] + integral;
        for (int edge_index = PARTIAL_EDGE + 1; edge_index < FREQ_EDGE; edge_index++) begin
            step_partial[edge_index] <= step_partial[edge_index-1];
            freq_partial[edge_index] <= freq_partial[edge_index-1];
        end
    end

    // Scale the FLL assist while unlocked
    always_ff @(posedge clk) begin
        if (lock_pipe[FLL_EDGE-1]) begin
            fll_term <= 32'sd0;
        end else begin
            fll_term <= $signed({freq_error, 12'd0}) >>> fll_pipe[FLL_EDGE-1];
        end
    end

    // Add the FLL assist
    always_ff @(posedge clk) begin
        step <= step_partial[FREQ_EDGE-1] + fll_term;
        freq_new <= freq_partial[FREQ_EDGE-1] + fll_term;
        freq_next <= freq_new;
    end

    assign phase_step = freq_new[31:4];

    // Clamp the step
    // The top limit of saturate27(16 d) is 16 (2^22 - 1) + 15, so the step
    // there is 2^22, or 2^22 - 1 when Rc[3:0] is 8.
    assign step_fits = (step[31:22] == {10{1'b0}}) || (step[31:22] == {10{1'b1}});

    assign step_high = !step_fits && !step[31];

    always_comb begin
        if (step_fits) begin
            step_clamped = 27'($signed(step[22:0]));
        end else if (step[31]) begin
            step_clamped = -27'sh400000;
        end else if (rate_eight[NEXT_EDGE-1]) begin
            step_clamped = 27'sh3FFFFF;
        end else begin
            step_clamped = 27'sh400000;
        end
    end

    // Step the rate estimate toward 16 d
    // Force the bottom limit when the top limit of 16 d meets an Rc within 8
    // of the bottom one, because 16 d - Rc + 8 then wraps at 28 bits and the
    // update saturates. Otherwise the result lies between Rc and 16 d.
    always_ff @(posedge clk) begin
        if (step_high && rate_bottom[NEXT_EDGE-1]) begin
            carrier_rate_next <= {1'b1, 26'd0};
        end else begin
            carrier_rate_next <= rate_hold[NEXT_EDGE-1] + step_clamped;
        end
    end

endmodule
