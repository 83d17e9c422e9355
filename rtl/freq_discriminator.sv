// Cross-product frequency discriminator
module freq_discriminator #(
    parameter int CORDIC_ITERATIONS = 14
) (
    input  logic        clk,
    input  logic [9:0]  previous_i,
    input  logic [9:0]  previous_q,
    input  logic [9:0]  current_i,
    input  logic [9:0]  current_q,
    output logic [19:0] freq_error
);

    localparam int STAGES = (CORDIC_ITERATIONS + 1) / 2;
    localparam int CURRENT_EDGE = STAGES + 3;

    logic signed [9:0]  previous_pipe_i [4:CURRENT_EDGE];
    logic signed [9:0]  previous_pipe_q [4:CURRENT_EDGE];
    logic signed [19:0] cross_plus;
    logic signed [19:0] cross_minus;
    logic signed [19:0] dot_first;
    logic signed [19:0] dot_second;
    logic               dot_negative;

    // Carry the previous sample
    always_ff @(posedge clk) begin
        previous_pipe_i[4] <= previous_i;
        previous_pipe_q[4] <= previous_q;
        for (int edge_index = 5; edge_index <= CURRENT_EDGE; edge_index++) begin
            previous_pipe_i[edge_index] <= previous_pipe_i[edge_index-1];
            previous_pipe_q[edge_index] <= previous_pipe_q[edge_index-1];
        end
    end

    // Multiply
    always_ff @(posedge clk) begin
        cross_plus <= 20'(previous_pipe_i[CURRENT_EDGE]) * 20'($signed(current_q));
        cross_minus <= 20'(previous_pipe_q[CURRENT_EDGE]) * 20'($signed(current_i));
        dot_first <= 20'(previous_pipe_i[CURRENT_EDGE]) * 20'($signed(current_i));
        dot_second <= 20'(previous_pipe_q[CURRENT_EDGE]) * 20'($signed(current_q));
    end

    // Fold by the sign of the dot product
    assign dot_negative = (21'(dot_first) + 21'(dot_second)) < 21'sd0;

    always_ff @(posedge clk) begin
        if (dot_negative) begin
            freq_error <= cross_minus - cross_plus;
        end else begin
            freq_error <= cross_plus - cross_minus;
        end
    end

endmodule
