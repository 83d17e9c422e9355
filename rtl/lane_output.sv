// Lane output registers
module lane_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        valid,
    input  logic [7:0]  id,
    input  logic [13:0] sample_i,
    input  logic [13:0] sample_q,
    input  logic        lock,
    output logic        out_valid,
    output logic [7:0]  out_id,
    output logic [13:0] out_i,
    output logic [13:0] out_q,
    output logic        out_lock
);

    // Hold the data at zero between samples
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_id <= 8'd0;
            out_i <= 14'd0;
            out_q <= 14'd0;
            out_lock <= 1'b0;
        end else begin
            out_valid <= valid;
            out_id <= valid ? id : 8'd0;
            out_i <= valid ? sample_i : 14'd0;
            out_q <= valid ? sample_q : 14'd0;
            out_lock <= valid && lock;
        end
    end

endmodule
