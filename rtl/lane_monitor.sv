// Write-back monitor
module lane_monitor (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        select_write,
    input  logic [7:0]  select_data,
    input  logic        wb_valid,
    input  logic [7:0]  wb_id,
    input  logic [31:0] wb_phase,
    input  logic [31:0] wb_freq,
    input  logic [31:0] wb_integ,
    input  logic [31:0] wb_prev,
    output logic [7:0]  select,
    output logic        copied,
    output logic [31:0] phase,
    output logic [31:0] freq,
    output logic [31:0] integ,
    output logic [31:0] prev
);

    logic match;

    assign match = wb_valid && (wb_id == select);

    // Select a carrier, which wins over a write-back in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select <= 8'd0;
            copied <= 1'b0;
        end else if (select_write) begin
            select <= select_data;
            copied <= 1'b0;
        end else if (match) begin
            copied <= 1'b1;
        end
    end

    // Copy the selected write-back
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 32'd0;
            freq <= 32'd0;
            integ <= 32'd0;
            prev <= 32'd0;
        end else if (match && !select_write) begin
            phase <= wb_phase;
            freq <= wb_freq;
            integ <= wb_integ;
            prev <= wb_prev;
        end
    end

endmodule
