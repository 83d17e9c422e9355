// Carrier loop filter
module loop_filter #(
    parameter int CORDIC_ITERATIONS = 14
) (
    input  logic        clk,
    input  logic [31:0] freq,
    input  logic [26:0] integ,
    input  logic        lock,
    input  logic [3:0]  proportional_shift,
    input  logic [3:0]  integral_shift,
    input  logic [3:0]  fll_shift,
    input  logic [7:0]  scale_mantissa,
    input  logic [3:0]  scale_exponent,
    input  logic [23:0] beacon_rate,
    input  logic        beacon_enable,
    input  logic [19:0] angle,
    input  logic [19:0] phase_reference,
    input  logic [19:0] freq_error,
    output logic [31:0] proportional,
    output logic [27:0] phase_step,
    output logic [31:0] freq_next,
    output logic [26:0] integ_next,
    output logic [31:0] total_next
);

    localparam int STAGES = (CORDIC_ITERATIONS + 1) / 2;
    localparam int ERROR_EDGE = STAGES + 2;
    localparam int SATURATE_EDGE = STAGES + 4;
    localparam int FREQ_EDGE = STAGES + 6;
    localparam int STEP_EDGE = STAGES + 7;
    localparam int NEXT_EDGE = STAGES + 8;

    logic signed [23:0] rate;
    logic               aid_enable [4:5];
    logic        [7:0]  mantissa;
    logic        [4:0]  aid_shift [4:5];
    logic signed [31:0] freq_pipe [4:6];
    logic signed [31:0] product;
    logic signed [31:0] aid;
    logic signed [31:0] freq_aided [7:FREQ_EDGE-1];

    logic signed [26:0] integ_pipe [4:ERROR_EDGE];
    logic        [3:0]  integral_pipe [4:ERROR_EDGE];
    logic        [3:0]  proportional_pipe [4:ERROR_EDGE];
    logic        [3:0]  fll_pipe [4:FREQ_EDGE-1];
    logic               lock_pipe [4:FREQ_EDGE-1];

    logic signed [18:0] phase_error;
    logic signed [26:0] integral_term;
    logic signed [27:0] integ_sum;
    logic signed [26:0] integ_pipe_next [SATURATE_EDGE:NEXT_EDGE];
    logic signed [31:0] fll_term;
    logic signed [31:0] freq_pipe_next [FREQ_EDGE:NEXT_EDGE-1];
    logic signed [31:0] freq_total;

    // Sample the beacon rate
    always_ff @(posedge clk) begin
        rate <= beacon_rate;
        aid_enable[4] <= beacon_enable;
        aid_enable[5] <= aid_enable[4];
        mantissa <= scale_mantissa;
        aid_shift[4] <= {1'b0, scale_exponent} + 5'd5;
        aid_shift[5] <= aid_shift[4];
        freq_pipe[4] <= freq;
        freq_pipe[5] <= freq_pipe[4];
        freq_pipe[6] <= freq_pipe[5];
    end

    // Scale the beacon rate
    always_ff @(posedge clk) begin
        product <= 32'(rate) * $signed({24'd0, mantissa});
        aid <= aid_enable[5] ? product >>> aid_shift[5] : 32'sd0;
        freq_aided[7] <= freq_pipe[6] + aid;
        for (int edge_index = 8; edge_index < FREQ_EDGE; edge_index++) begin
            freq_aided[edge_index] <= freq_aided[edge_index-1];
        end
    end

    // Carry the state to the errors
    always_ff @(posedge clk) begin
        integ_pipe[4] <= integ;
        integral_pipe[4] <= integral_shift;
        proportional_pipe[4] <= proportional_shift;
        for (int edge_index = 5; edge_index <= ERROR_EDGE; edge_index++) begin
            integ_pipe[edge_index] <= integ_pipe[edge_index-1];
            integral_pipe[edge_index] <= integral_pipe[edge_index-1];
            proportional_pipe[edge_index] <= proportional_pipe[edge_index-1];
        end
        fll_pipe[4] <= fll_shift;
        lock_pipe[4] <= lock;
        for (int edge_index = 5; edge_index < FREQ_EDGE; edge_index++) begin
            fll_pipe[edge_index] <= fll_pipe[edge_index-1];
            lock_pipe[edge_index] <= lock_pipe[edge_index-1];
        end
    end

    // Fold the phase error to half a cycle
    always_ff @(posedge clk) begin
        phase_error <= 19'(angle - phase_reference);
    end

    // Scale the phase error
    assign integral_term = {phase_error, 8'd0};

    always_ff @(posedge clk) begin
        integ_sum <= 28'(integ_pipe[ERROR_EDGE]) + 28'(integral_term >>> integral_pipe[ERROR_EDGE]);
        proportional <= $signed({phase_error[18], phase_error, 12'd0}) >>> proportional_pipe[ERROR_EDGE];
    end

    // Saturate the integrator
    always_ff @(posedge clk) begin
        if (integ_sum[27] != integ_sum[26]) begin
            integ_pipe_next[SATURATE_EDGE] <= {integ_sum[27], {26{integ_sum[26]}}};
        end else begin
            integ_pipe_next[SATURATE_EDGE] <= integ_sum[26:0];
        end
        for (int edge_index = SATURATE_EDGE + 1; edge_index <= NEXT_EDGE; edge_index++) begin
            integ_pipe_next[edge_index] <= integ_pipe_next[edge_index-1];
        end
    end

    // Add the FLL assist while unlocked
    assign fll_term = lock_pipe[FREQ_EDGE-1] ? 32'sd0 : $signed({freq_error, 12'd0}) >>> fll_pipe[FREQ_EDGE-1];

    always_ff @(posedge clk) begin
        freq_pipe_next[FREQ_EDGE] <= freq_aided[FREQ_EDGE-1] + fll_term;
        freq_pipe_next[STEP_EDGE] <= freq_pipe_next[FREQ_EDGE];
    end

    // Sum the frequency and integrator
    always_ff @(posedge clk) begin
        freq_total <= freq_pipe_next[FREQ_EDGE] + 32'(integ_pipe_next[FREQ_EDGE]);
        freq_next <= freq_pipe_next[STEP_EDGE];
        total_next <= freq_total;
    end

    assign phase_step = freq_total[31:4];

    assign integ_next = integ_pipe_next[NEXT_EDGE];

endmodule
