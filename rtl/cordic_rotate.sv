// Derotating CORDIC
module cordic_rotate #(
    parameter int CORDIC_ITERATIONS = 14
) (
    input  logic        clk,
    input  logic [11:0] sample_i,
    input  logic [11:0] sample_q,
    input  logic [19:0] angle,
    output logic [13:0] out_i,
    output logic [13:0] out_q
);

    localparam int STAGES = (CORDIC_ITERATIONS + 1) / 2;

    // Angle z stays within [-2^17, 2^17] after the quarter-turn split, so 19 bits never overflow.
    function automatic logic signed [18:0] arctangent(input int index);
        case (index)
            0: return 19'sd131072;
            1: return 19'sd77376;
            2: return 19'sd40884;
            3: return 19'sd20753;
            4: return 19'sd10417;
            5: return 19'sd5213;
            6: return 19'sd2607;
            7: return 19'sd1304;
            8: return 19'sd652;
            9: return 19'sd326;
            10: return 19'sd163;
            11: return 19'sd81;
            12: return 19'sd41;
            13: return 19'sd20;
            14: return 19'sd10;
            15: return 19'sd5;
            default: return 19'sd0;
        endcase
    endfunction

    logic signed [17:0] start_x;
    logic signed [17:0] start_y;
    logic        [1:0]  quadrant;

    logic signed [17:0] x [0:STAGES];
    logic signed [17:0] y [0:STAGES];
    logic signed [18:0] z [0:STAGES];

    // Scale into the datapath
    assign start_x = {{2{sample_i[11]}}, sample_i, 4'd0};
    assign start_y = {{2{sample_q[11]}}, sample_q, 4'd0};

    // Split off quarter turns
    assign quadrant = angle[19:18] + {1'b0, angle[17]};

    always_ff @(posedge clk) begin
        case (quadrant)
            2'd0: begin
                x[0] <= start_x;
                y[0] <= start_y;
            end
            2'd1: begin
                x[0] <= -start_y;
                y[0] <= start_x;
            end
            2'd2: begin
                x[0] <= -start_x;
                y[0] <= -start_y;
            end
            default: begin
                x[0] <= start_y;
                y[0] <= -start_x;
            end
        endcase
        z[0] <= {angle[17], angle[17:0]};
    end

    // Rotate twice per stage
    for (genvar k = 0; k < STAGES; k++) begin : stage
        localparam int FIRST = 2 * k;
        localparam int SECOND = 2 * k + 1;

        logic signed [17:0] middle_x;
        logic signed [17:0] middle_y;
        logic signed [18:0] middle_z;
        logic signed [17:0] final_x;
        logic signed [17:0] final_y;
        logic signed [18:0] final_z;

        always_comb begin
            if (z[k] >= 0) begin
                middle_x = x[k] - (y[k] >>> FIRST);
                middle_y = y[k] + (x[k] >>> FIRST);
                middle_z = z[k] - arctangent(FIRST);
            end else begin
                middle_x = x[k] + (y[k] >>> FIRST);
                middle_y = y[k] - (x[k] >>> FIRST);
                middle_z = z[k] + arctangent(FIRST);
            end
        end

        if (SECOND < CORDIC_ITERATIONS) begin : pair
            always_comb begin
                if (middle_z >= 0) begin
                    final_x = middle_x - (middle_y >>> SECOND);
                    final_y = middle_y + (middle_x >>> SECOND);
                    final_z = middle_z - arctangent(SECOND);
                end else begin
                    final_x = middle_x + (middle_y >>> SECOND);
                    final_y = middle_y - (middle_x >>> SECOND);
                    final_z = middle_z + arctangent(SECOND);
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

    // Drop the guard bits
    assign out_i = x[STAGES][17:4];
    assign out_q = y[STAGES][17:4];

endmodule
