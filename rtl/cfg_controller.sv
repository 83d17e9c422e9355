// Carrier configuration controller
module cfg_controller (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        request,
    input  logic [1:0]  request_op,
    input  logic [7:0]  request_address,
    input  logic [27:0] request_data,
    output logic        done,
    output logic [31:0] done_data,
    output logic        port_select,
    output logic        port_write,
    output logic [7:0]  port_address,
    output logic [31:0] port_data,
    input  logic [31:0] port_read_data,
    input  logic [7:0]  read_address,
    input  logic [31:0] read_data,
    output logic [31:0] carrier_word,
    output logic        sweep_active,
    output logic [7:0]  sweep_address,
    output logic        sweep_done
);

    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [1:0] OP_RESTART = 2'd2;

    localparam logic [1:0] STEP_IDLE = 2'd0;
    localparam logic [1:0] STEP_READ = 2'd1;
    localparam logic [1:0] STEP_WAIT = 2'd2;
    localparam logic [1:0] STEP_MERGE = 2'd3;

    logic        pending;
    logic [1:0]  pending_op;
    logic [7:0]  pending_address;
    logic [27:0] pending_data;
    logic [1:0]  step;
    logic        bypass_first;
    logic        bypass_second;
    logic [31:0] bypass_word_first;
    logic [31:0] bypass_word_second;

    // Hold the request until the port is free
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else if (request) begin
            pending <= 1'b1;
        end else if (step == STEP_MERGE) begin
            pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (request) begin
            pending_op <= request_op;
            pending_address <= request_address;
            pending_data <= request_data;
        end
    end

    // Sweep, then serve one read-modify-write at a time
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_select <= 1'b0;
            port_write <= 1'b0;
            step <= STEP_IDLE;
            done <= 1'b0;
            sweep_active <= 1'b1;
            sweep_address <= 8'd0;
            sweep_done <= 1'b0;
        end else begin
            port_select <= 1'b0;
            port_write <= 1'b0;
            done <= 1'b0;
            sweep_done <= !sweep_active;
            if (sweep_active) begin
                port_select <= 1'b1;
                port_write <= 1'b1;
                sweep_address <= sweep_address + 8'd1;
                if (sweep_address == 8'hFF) begin
                    sweep_active <= 1'b0;
                end
            end else begin
                case (step)
                    STEP_IDLE: begin
                        if (pending) begin
                            port_select <= 1'b1;
                            step <= STEP_READ;
                        end
                    end
                    STEP_READ: begin
                        step <= STEP_WAIT;
                    end
                    STEP_WAIT: begin
                        step <= STEP_MERGE;
                    end
                    default: begin
                        done <= 1'b1;
                        step <= STEP_IDLE;
                        if (pending_op == OP_WRITE || pending_op == OP_RESTART) begin
                            port_select <= 1'b1;
                            port_write <= 1'b1;
                        end
                    end
                endcase
            end
        end
    end

    // Merge the stored epoch
    always_ff @(posedge clk) begin
        if (sweep_active) begin
            port_address <= sweep_address;
            port_data <= 32'd0;
        end else if (step == STEP_IDLE) begin
            port_address <= pending_address;
        end else if (step == STEP_MERGE) begin
            done_data <= port_read_data;
            if (pending_op == OP_RESTART) begin
                port_data <= {port_read_data[31:28] + 4'd1, port_read_data[27:0]};
            end else begin
                port_data <= {port_read_data[31:28], pending_data};
            end
        end
    end

    // Forward a write that lands on the address being read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bypass_first <= 1'b0;
            bypass_second <= 1'b0;
        end else begin
            bypass_first <= port_select && port_write && (port_address == read_address);
            bypass_second <= bypass_first;
        end
    end

    always_ff @(posedge clk) begin
        bypass_word_first <= port_data;
        bypass_word_second <= bypass_word_first;
    end

    assign carrier_word = bypass_second ? bypass_word_second : read_data;

endmodule
