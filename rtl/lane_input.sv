// Lane input and carrier admission
module lane_input #(
    parameter int CORDIC_ITERATIONS = 14
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [7:0]  in_id,
    input  logic [11:0] in_i,
    input  logic [11:0] in_q,
    input  logic        lane_enable,
    input  logic        sweep_done,
    input  logic        idle,
    output logic        read_select,
    output logic [7:0]  sample_id,
    output logic [11:0] sample_i,
    output logic [11:0] sample_q,
    output logic [7:0]  load_id,
    output logic [(CORDIC_ITERATIONS+1)/2+9:3] in_flight,
    output logic        collision,
    output logic        gate_open
);

    localparam int STAGES = (CORDIC_ITERATIONS + 1) / 2;
    localparam int WINDOW = STAGES + 9;
    localparam int DRAIN = STAGES + 11;

    logic              sample_valid;
    logic              enable_delayed;
    logic              enable_opened;
    logic              live;
    logic              live_first;
    logic              live_second;
    logic              busy;
    logic              busy_first;
    logic              busy_second;
    logic [7:0]        id_first;
    logic [7:0]        id_second;
    logic              admit;
    logic [WINDOW:3]   flight_valid;
    logic [7:0]        flight_id [3:WINDOW];
    logic [4:0]        drain_count;

    // Register the ports
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        sample_id <= in_id;
        sample_i <= in_i;
        sample_q <= in_q;
    end

    assign read_select = sample_valid;

    // Admit from the second edge after the enable rises
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_delayed <= 1'b0;
            enable_opened <= 1'b0;
        end else begin
            enable_delayed <= lane_enable;
            enable_opened <= enable_delayed;
        end
    end

    assign live = sample_valid && lane_enable && enable_delayed && enable_opened && sweep_done;

    // Compare with the carriers in flight
    always_comb begin
        busy = admit && (id_second == sample_id);
        for (int age = 3; age <= WINDOW; age++) begin
            busy = busy || (flight_valid[age] && (flight_id[age] == sample_id));
        end
    end

    // The sample one edge ahead is compared a cycle later, once its carrier is known to be active.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_first <= 1'b0;
            busy_first <= 1'b0;
            live_second <= 1'b0;
            busy_second <= 1'b0;
        end else begin
            live_first <= live;
            busy_first <= busy;
            live_second <= live_first;
            busy_second <= busy_first || (admit && (id_second == id_first));
        end
    end

    always_ff @(posedge clk) begin
        id_first <= sample_id;
        id_second <= id_first;
    end

    assign load_id = id_second;

    // Decide once the configuration is read
    assign admit = live_second && !busy_second && !idle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collision <= 1'b0;
            flight_valid <= '0;
        end else begin
            collision <= live_second && busy_second && !idle;
            flight_valid <= {flight_valid[WINDOW-1:3], admit};
        end
    end

    always_ff @(posedge clk) begin
        flight_id[3] <= id_second;
        for (int age = 4; age <= WINDOW; age++) begin
            flight_id[age] <= flight_id[age-1];
        end
    end

    // Share the flight list with the pipeline as its valid bits
    assign in_flight = flight_valid;

    // Drain before closing the gate
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_count <= 5'(DRAIN - 1);
            gate_open <= 1'b1;
        end else begin
            if (lane_enable || !sweep_done) begin
                drain_count <= 5'(DRAIN - 1);
            end else if (drain_count != 5'd0) begin
                drain_count <= drain_count - 5'd1;
            end
            gate_open <= lane_enable || !sweep_done || (drain_count != 5'd0);
        end
    end

endmodule
