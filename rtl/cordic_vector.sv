// Vectoring CORDIC
module cordic_vector #(
    parameter int CORDIC_ITERATIONS = 14
) (
    input  logic        clk,
    input  logic [11:0] sample_i,
    input  logic [11:0] sample_q,
    output logic [19:0] angle
);

    localparam int STAGES = (CORDIC_ITERATIONS + 1) / 2;

    function automatic logic [19:0] arctangent(input int index);
        case (index)
            0: return 20'd131072;
            1: return 20'd77376;
            2: return 20'd40884;
            3: return 20'd20753;
            4: return 20'd10417;
            5: return 20'd5213;
            6: return 20'd2607;
            7: return 20'd1304;
            8: return 20'd652;
            9: return 20'd326;
            10: return 20'd163;
            11: return 20'd81;
            12: return 20'd41;
            13: return 20'd20;
            14: return 20'd10;
            15: return 20'd5;
            default: return 20'd0;
        endcase
    endfunction

    logic signed [17:0] start_x;
    logic signed [17:0] start_y;

    logic signed [17:0] x [0:STAGES];
    logic signed [17:0] y [0:STAGES];
    logic        [19:0] z [0:STAGES];

    // Scale into the datapath
    assign start_x = {{2{sample_i[11]}}, sample_i, 4'd0};
    assign start_y = {{2{sample_q[11]}}, sample_q, 4'd0};

    // Fold the left half plane
    always_ff @(posedge clk) begin
        if (start_x < 0) begin
            x[0] <= -start_x;
            y[0] <= -start_y;
            z[0] <= 20'h80000;
        end else begin
            x[0] <= start_x;
            y[0] <= start_y;
            z[0] <= 20'h00000;
        end
    end

    // Rotate twice per stage
    for (genvar k = 0; k < STAGES; k++) begin : stage
        localparam int FIRST = 2 * k;
        localparam int SECOND = 2 * k + 1;

        logic signed [17:0] middle_x;
        logic signed [17:0] middle_y;
        logic        [19:0] middle_z;
        logic signed [17:0] final_x;
        logic signed [17:0] final_y;
        logic        [19:0] final_z;

        always_comb begin
            if (y[k] >= 0) begin
                middle_x = x[k] + (y[k] >>> FIRST);
                middle_y = y[k] - (x[k] >>> FIRST);
                middle_z = z[k] + arctangent(FIRST);
            end else begin
                middle_x = x[k] - (y[k] >>> FIRST);
                middle_y = y[k] + (x[k] >>> FIRST);
                middle_z = z[k] - arctangent(FIRST);
            end
        end

        if (SECOND < CORDIC_ITERATIONS) begin : pair
            always_comb begin
                if (middle_y >= 0) begin
                    final_x = middle_x + (middle_y >>> SECOND);
                    final_y = middle_y - (middle_x >>> SECOND);
                    final_z = middle_z + arctangent(SECOND);
                end else begin
                    final_x = middle_x - (middle_y >>> SECOND);
                    final_y = middle_y + (middle_x >>> SECOND);
                    final_z = middle_z - arctangent(SECOND);
                end
            end
        end else begin : single
            assign final_x = middle_x;
            assign final_y = middle_y;
            assign final_z = middle_z;
        end

        always_ff @(posedge clk) begin
            x[k+1] <= final_x;
            y[k+1] <= final_y;
            z[k+1] <= final_z;
        end
    end

    assign angle = z[STAGES];

endmodule
