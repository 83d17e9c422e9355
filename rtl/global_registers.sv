// Global control and status registers

module global_registers (
    input  logic        clk,
    input  logic        rst_n,

    // register access from the crossing
    input  logic        reg_valid,
    input  logic [1:0]  reg_op,
    input  logic [8:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_done,
    output logic [31:0] reg_rdata,

    // control
    output logic        lane0_enable,
    output logic        lane1_enable,
    output logic        beacon_enable,
    output logic [8:0]  beacon_select,
    output logic [3:0]  average_shift,
    output logic        beacon_select_written,

    // status
    input  logic [26:0] beacon_rate,
    input  logic        sweep_done,
    input  logic        lane0_gate_open,
    input  logic        lane1_gate_open
);

    localparam logic [1:0] OP_WRITE = 2'd1;

    localparam logic [8:0] ADDRESS_CTRL = 9'h000;
    localparam logic [8:0] ADDRESS_BEACON_SELECT = 9'h001;
    localparam logic [8:0] ADDRESS_BEACON_RATE = 9'h002;
    localparam logic [8:0] ADDRESS_STATUS = 9'h003;

    logic        write;
    logic [31:0] read_value;

    assign write = reg_valid && (reg_op == OP_WRITE);

    assign beacon_select_written = write && (reg_addr == ADDRESS_BEACON_SELECT);

    // Write CTRL and BEACON_SELECT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane0_enable <= 1'b1;
            lane1_enable <= 1'b1;
            beacon_enable <= 1'b0;
            beacon_select <= 9'd0;
            average_shift <= 4'd12;
        end else if (write) begin
            if (reg_addr == ADDRESS_CTRL) begin
                lane0_enable <= reg_wdata[0];
                lane1_enable <= reg_wdata[1];
                beacon_enable <= reg_wdata[2];
            end
            if (beacon_select_written) begin
                beacon_select <= reg_wdata[8:0];
                average_shift <= reg_wdata[19:16];
            end
        end
    end

    // Select the read word
    always_comb begin
        case (reg_addr)
            ADDRESS_CTRL: read_value = {29'd0, beacon_enable, lane1_enable, lane0_enable};
            ADDRESS_BEACON_SELECT: read_value = {12'd0, average_shift, 7'd0, beacon_select};
            ADDRESS_BEACON_RATE: read_value = {{5{beacon_rate[26]}}, beacon_rate};
            ADDRESS_STATUS: read_value = {29'd0, lane1_gate_open, lane0_gate_open, sweep_done};
            default: read_value = 32'd0;
        endcase
    end

    // Answer one cycle after the access
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_done <= 1'b0;
        end else begin
            reg_done <= reg_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (reg_valid) begin
            reg_rdata <= read_value;
        end
    end

endmodule
