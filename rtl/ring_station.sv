// Register ring station

module ring_station #(
    parameter logic [1:0] STATION = 2'd0
) (
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    // ring bytes
    input  logic        in_valid,
    input  logic        in_sop,
    input  logic [7:0]  in_data,
    output logic        out_valid,
    output logic        out_sop,
    output logic [7:0]  out_data,

    // crossing to the core side
    output logic        request,
    output logic [1:0]  request_op,
    output logic [8:0]  request_address,
    output logic [31:0] request_data,
    input  logic        acknowledge,
    input  logic [31:0] read_data,
    input  logic        core_running,
    input  logic        core_ready
);

    localparam logic [1:0] OP_READ = 2'd0;
    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [1:0] OP_RESTART = 2'd2;
    localparam logic [1:0] OP_RESERVED = 2'd3;

    localparam logic [1:0] ANSWER_OK = 2'd1;
    localparam logic [1:0] ANSWER_RETRY = 2'd2;
    localparam logic [1:0] ANSWER_ERROR = 2'd3;

    localparam logic [1:0] ACTION_NONE = 2'd0;
    localparam logic [1:0] ACTION_ACCESS = 2'd1;
    localparam logic [1:0] ACTION_FETCH = 2'd2;
    localparam logic [1:0] ACTION_DROP = 2'd3;

    localparam logic [3:0] OUTSIDE = 4'd8;

    logic [3:0]  position;
    logic [3:0]  byte_number;
    logic        in_packet;

    logic        addressed;
    logic        header_error;
    logic [1:0]  packet_op;
    logic [15:0] packet_address;
    logic [31:0] packet_data;

    logic [1:0]  answer;
    logic [1:0]  action;
    logic        word_answer;

    logic        address_known;
    logic        address_writable;
    logic        address_restartable;
    logic        malformed;
    logic        tag_match;
    logic [1:0]  decided_answer;
    logic [1:0]  decided_action;

    logic        held_valid;
    logic [8:0]  held_tag;
    logic [31:0] held_data;
    logic [9:0]  held_age;
    logic        fetch_pending;

    logic        busy;
    logic        complete;
    logic        core_running_seen;
    logic        core_ready_seen;
    logic        core_up;
    logic        can_start;
    logic        commit;
    logic        start;
    logic [7:0]  word_byte;
    logic [7:0]  next_data;

    // Count bytes within a packet
    assign byte_number = in_sop ? 4'd0 : position;

    assign in_packet = in_valid && (byte_number != OUTSIDE);

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            position <= OUTSIDE;
        end else if (in_valid) begin
            if (in_sop) begin
                position <= 4'd1;
            end else if (position != OUTSIDE) begin
                position <= position + 4'd1;
            end
        end
    end

    // Capture header and address
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            addressed <= 1'b0;
            header_error <= 1'b0;
            packet_op <= OP_READ;
            packet_address <= 16'd0;
        end else if (in_packet) begin
            case (byte_number)
                4'd0: begin
                    addressed <= in_data[7:6] == STATION;
                    header_error <= (in_data[3:0] != 4'd0) || (in_data[5:4] == OP_RESERVED);
                    packet_op <= in_data[5:4];
                end
                4'd1: packet_address[15:8] <= in_data;
                4'd2: packet_address[7:0] <= in_data;
                default: ;
            endcase
        end
    end

    // Collect write data
    always_ff @(posedge ring_clk) begin
        if (in_packet && (byte_number >= 4'd3) && (byte_number <= 4'd6)) begin
            packet_data <= {packet_data[23:0], in_data};
        end
    end

    // Decode the register map
    generate
        if (STATION == 2'd0) begin : g_global_map
            assign address_known = packet_address <= 16'h0003;
            assign address_writable = packet_address <= 16'h0001;
            assign address_restartable = 1'b0;
        end else begin : g_lane_map
            assign address_known = packet_address <= 16'h0106;
            assign address_writable = packet_address <= 16'h0101;
            assign address_restartable = packet_address <= 16'h00FF;
        end
    endgenerate

    assign malformed = header_error
        || !address_known
        || ((packet_op == OP_WRITE) && !address_writable)
        || ((packet_op == OP_RESTART) && !address_restartable);

    assign tag_match = held_tag == packet_address[8:0];

    assign core_up = core_running_seen && core_ready_seen;

    // Decide the answer at byte 3
    always_comb begin
        decided_answer = ANSWER_RETRY;
        decided_action = ACTION_NONE;
        if (malformed || !core_running_seen) begin
            decided_answer = ANSWER_ERROR;
        end else if (!core_ready_seen) begin
            decided_answer = ANSWER_RETRY;
        end else if (packet_op != OP_READ) begin
            if (!busy) begin
                decided_answer = ANSWER_OK;
                decided_action = ACTION_ACCESS;
            end
        end else if (held_valid) begin
            if (tag_match) begin
                decided_answer = ANSWER_OK;
                decided_action = ACTION_DROP;
            end
        end else if (!busy) begin
            decided_action = ACTION_FETCH;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            answer <= ANSWER_RETRY;
            action <= ACTION_NONE;
            word_answer <= 1'b0;
        end else if (in_packet && (byte_number == 4'd3)) begin
            answer <= decided_answer;
            action <= decided_action;
            word_answer <= decided_action == ACTION_DROP;
        end
    end

    // Commit the action as byte 7 passes
    assign commit = in_packet && (byte_number == 4'd7) && addressed;

    assign can_start = !busy && core_up;

    assign start = commit && can_start && ((action == ACTION_ACCESS) || ((action == ACTION_FETCH) && !held_valid));

    // Keep one fetched word, tagged with its address
    // A core reset drops the word and abandons a fetch, because the core side
    // forgets the access and a later answer could not be trusted.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            held_valid <= 1'b0;
            fetch_pending <= 1'b0;
        end else if (!core_up) begin
            held_valid <= 1'b0;
            fetch_pending <= 1'b0;
        end else if (complete && fetch_pending) begin
            held_valid <= 1'b1;
            fetch_pending <= 1'b0;
        end else if (commit && (action != ACTION_NONE)) begin
            held_valid <= 1'b0;
            fetch_pending <= start && (action == ACTION_FETCH);
        end else if (held_valid && (held_age == 10'd1023)) begin
            held_valid <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (complete && fetch_pending) begin
            held_tag <= request_address;
            held_data <= read_data;
        end
    end

    // Age the held word
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            held_age <= 10'd0;
        end else if (complete && fetch_pending) begin
            held_age <= 10'd0;
        end else if (held_valid) begin
            held_age <= held_age + 10'd1;
        end
    end

    // Replace the data bytes of an answered read
    always_comb begin
        case (byte_number)
            4'd3: word_byte = held_data[31:24];
            4'd4: word_byte = held_data[23:16];
            4'd5: word_byte = held_data[15:8];
            default: word_byte = held_data[7:0];
        endcase
    end

    always_comb begin
        next_data = in_data;
        if (in_packet && addressed) begin
            if ((byte_number == 4'd3) && (decided_action == ACTION_DROP)) begin
                next_data = word_byte;
            end else if ((byte_number >= 4'd4) && (byte_number <= 4'd6) && word_answer) begin
                next_data = word_byte;
            end else if (byte_number == 4'd7) begin
                next_data = {6'd0, answer};
            end
        end
    end

    // Forward every byte
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            out_valid <= 1'b0;
            out_sop <= 1'b0;
            out_data <= 8'd0;
        end else begin
            out_valid <= in_valid;
            out_sop <= in_sop;
            out_data <= next_data;
        end
    end

    // Cross to the core
    ring_crossing_ring u_crossing (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .start(start),
        .start_op(packet_op),
        .start_address(packet_address[8:0]),
        .start_data(packet_data),
        .busy(busy),
        .complete(complete),
        .core_running_seen(core_running_seen),
        .core_ready_seen(core_ready_seen),
        .request(request),
        .request_op(request_op),
        .request_address(request_address),
        .request_data(request_data),
        .acknowledge(acknowledge),
        .core_running(core_running),
        .core_ready(core_ready)
    );

endmodule
