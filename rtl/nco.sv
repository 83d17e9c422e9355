// Carrier NCO
module nco #(
    parameter int CORDIC_ITERATIONS = 14
) (
    input  logic        clk,
    input  logic [19:0] phase_read,
    input  logic        restart,
    output logic [19:0] angle,
    input  logic [31:0] phase,
    output logic [19:0] phase_reference,
    input  logic [31:0] proportional,
    input  logic [27:0] phase_step,
    output logic [31:0] phase_next
);

    localparam int STAGES = (CORDIC_ITERATIONS + 1) / 2;
    localparam int REFERENCE_EDGE = STAGES + 1;
    localparam int ADVANCE_EDGE = STAGES + 4;
    localparam int NEXT_EDGE = STAGES + 8;

    logic [31:0] phase_pipe [4:ADVANCE_EDGE-1];
    logic [31:0] advanced_pipe [ADVANCE_EDGE:NEXT_EDGE-1];
    logic [31:0] step_shifted;

    // Turn the stored phase into a rotation angle
    assign angle = restart ? 20'd0 : 20'd0 - phase_read;

    // Carry the phase to the update
    always_ff @(posedge clk) begin
        phase_pipe[4] <= phase;
        for (int edge_index = 5; edge_index < ADVANCE_EDGE; edge_index++) begin
            phase_pipe[edge_index] <= phase_pipe[edge_index-1];
        end
    end

    assign phase_reference = phase_pipe[REFERENCE_EDGE][31:12];

    // Add the proportional term
    always_ff @(posedge clk) begin
        advanced_pipe[ADVANCE_EDGE] <= phase_pipe[ADVANCE_EDGE-1] + proportional;
        for (int edge_index = ADVANCE_EDGE + 1; edge_index < NEXT_EDGE; edge_index++) begin
            advanced_pipe[edge_index] <= advanced_pipe[edge_index-1];
        end
    end

    // Integrate the frequency
    assign step_shifted = {{4{phase_step[27]}}, phase_step};

    always_ff @(posedge clk) begin
        phase_next <= advanced_pipe[NEXT_EDGE-1] + step_shifted;
    end

endmodule
