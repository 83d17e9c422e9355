// Lane register decode
module lane_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reg_valid,
    input  logic [1:0]  reg_op,
    input  logic [8:0]  reg_addr,
    output logic        reg_done,
    output logic [31:0] reg_rdata,
    output logic        cfg_request,
    input  logic        cfg_done,
    input  logic [31:0] cfg_rdata,
    input  logic        collision,
    output logic        select_write,
    input  logic [7:0]  monitor_select,
    input  logic        monitor_copied,
    input  logic [31:0] monitor_phase,
    input  logic [31:0] monitor_freq,
    input  logic [31:0] monitor_integ,
    input  logic [31:0] monitor_prev
);

    localparam logic [1:0] OP_WRITE = 2'd1;

    localparam logic [8:0] ADDR_COLLISIONS = 9'h100;
    localparam logic [8:0] ADDR_MON_SELECT = 9'h101;
    localparam logic [8:0] ADDR_MON_STATUS = 9'h102;
    localparam logic [8:0] ADDR_MON_PHASE = 9'h103;
    localparam logic [8:0] ADDR_MON_FREQ = 9'h104;
    localparam logic [8:0] ADDR_MON_INTEG = 9'h105;
    localparam logic [8:0] ADDR_MON_PREV = 9'h106;

    logic        local_request;
    logic        clear_collisions;
    logic [15:0] collisions;
    logic        local_done;
    logic [31:0] local_rdata;

    // Route the carrier words to the controller
    assign cfg_request = reg_valid && !reg_addr[8];
    assign local_request = reg_valid && reg_addr[8];
    assign clear_collisions = local_request && (reg_op == OP_WRITE) && (reg_addr == ADDR_COLLISIONS);
    assign select_write = local_request && (reg_op == OP_WRITE) && (reg_addr == ADDR_MON_SELECT);

    // Count collisions, letting a clear win over a count in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collisions <= 16'd0;
        end else if (clear_collisions) begin
            collisions <= 16'd0;
        end else if (collision && (collisions != 16'hFFFF)) begin
            collisions <= collisions + 16'd1;
        end
    end

    // Answer local registers a cycle later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            local_done <= 1'b0;
            local_rdata <= 32'd0;
        end else begin
            local_done <= local_request;
            if (local_request) begin
                case (reg_addr)
                    ADDR_COLLISIONS: local_rdata <= {16'd0, collisions};
                    ADDR_MON_SELECT: local_rdata <= {24'd0, monitor_select};
                    ADDR_MON_STATUS: local_rdata <= {23'd0, monitor_copied, monitor_select};
                    ADDR_MON_PHASE: local_rdata <= monitor_phase;
                    ADDR_MON_FREQ: local_rdata <= monitor_freq;
                    ADDR_MON_INTEG: local_rdata <= monitor_integ;
                    ADDR_MON_PREV: local_rdata <= monitor_prev;
                    default: local_rdata <= 32'd0;
                endcase
            end
        end
    end

    assign reg_done = local_done || cfg_done;
    assign reg_rdata = local_done ? local_rdata : cfg_rdata;

endmodule
