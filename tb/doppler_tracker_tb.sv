// Doppler tracker testbench
`timescale 1ns/1ps

module doppler_tracker_tb;

    localparam int MAX_SCRIPT = 4096;
    localparam int MAX_LINES = 40960;
    localparam int MAX_ALT = 8192;
    localparam int MAX_RECORDS = 8192;
    localparam int MAX_TRIALS = 32;
    localparam int TRIAL_SAMPLES = 20;

    // script operations
    localparam int OP_WRITE = 1, OP_READ = 2, OP_RESTART = 3, OP_PACKET = 4;
    localparam int OP_SEGMENT = 5, OP_WAIT_SEGMENT = 6, OP_RESET = 7, OP_IDLE = 8;
    localparam int OP_READ_COLLISIONS = 9, OP_MONITOR_READ = 10, OP_SWEEP_WAIT = 11;
    localparam int OP_LOOP_PAIR = 12, OP_MSPS = 13, OP_ALT_DONE = 14, OP_STEP = 15;
    localparam int OP_RESET_ASSERT = 16, OP_RESET_WAIT = 17, OP_RING_WAIT = 18;
    localparam int OP_READ_EITHER = 19, OP_TRANSFER_RESET = 20, OP_READ_PAIR = 21;
    localparam int OP_NOISE = 22, OP_CUT = 23, OP_BACK_TO_BACK = 24, OP_RATE_READ = 25, OP_TEST_MODE = 26;
    localparam int RATE_RECORD_LANE = 2;

    localparam int ST_OK = 1, ST_RETRY = 2, ST_ERROR = 3, ST_LOST = 4;

    // ports
    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        ch0_valid = 1'b0, ch1_valid = 1'b0;
    logic [7:0]  ch0_id = '0, ch1_id = '0;
    logic [11:0] ch0_i = '0, ch0_q = '0, ch1_i = '0, ch1_q = '0;
    logic        dm0_valid, dm1_valid;
    logic [7:0]  dm0_id, dm1_id;
    logic [13:0] dm0_i, dm0_q, dm1_i, dm1_q;
    logic        dm0_lock, dm1_lock;
    logic        ring_in_valid = 1'b0, ring_in_sop = 1'b0;
    logic [7:0]  ring_in_data = '0;
    logic        ring_out_valid, ring_out_sop;
    logic [7:0]  ring_out_data;
    logic        scan_en = 1'b0, test_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    doppler_tracker dut (
        .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
        .ch0_valid(ch0_valid), .ch0_id(ch0_id), .ch0_i(ch0_i), .ch0_q(ch0_q),
        .ch1_valid(ch1_valid), .ch1_id(ch1_id), .ch1_i(ch1_i), .ch1_q(ch1_q),
        .dm0_valid(dm0_valid), .dm0_id(dm0_id), .dm0_i(dm0_i), .dm0_q(dm0_q), .dm0_lock(dm0_lock),
        .dm1_valid(dm1_valid), .dm1_id(dm1_id), .dm1_i(dm1_i), .dm1_q(dm1_q), .dm1_lock(dm1_lock),
        .ring_in_valid(ring_in_valid), .ring_in_sop(ring_in_sop), .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid), .ring_out_sop(ring_out_sop), .ring_out_data(ring_out_data),
        .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
    );

    // options
    string test_name = "workload";
    real   period_ns = 12.5;
    real   ring_ns = 50.0;
    int    ring_gaps = 0;
    real   watchdog_us = 4000.0;

    // case data
    logic [159:0] script [0:MAX_SCRIPT-1];
    logic [159:0] traffic [0:MAX_LINES-1];
    logic [39:0]  alternatives [0:MAX_ALT-1];
    logic [191:0] records [0:MAX_RECORDS-1];

    // run state
    longint cycle = 0;
    int     errors = 0;
    bit     failed = 0;
    string  first_error = "";
    bit     segment_active = 0;
    int     segment_start = 0;
    int     segment_length = 0;
    int     segment_cycle = 0;
    longint segment_done_cycle = 0;
    bit     noise = 0;
    int     collisions_seen [2] = '{0, 0};
    bit     seen [2][0:MAX_LINES-1];
    logic [TRIAL_SAMPLES:0] candidates [0:MAX_TRIALS-1];
    int     resets_active = 0;
    int     loop_cycles = 0;
    event   byte7_sent;

    // ring receiver
    logic [8:0] received [$];

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("ring_ns=%f", ring_ns));
        void'($value$plusargs("ring_gaps=%d", ring_gaps));
        void'($value$plusargs("period_ns=%f", period_ns));
    end

    // clocks
    initial begin
        #0.1;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        #1.3;
        forever #(ring_ns / 2.0) ring_clk = ~ring_clk;
    end

    always @(posedge clk) cycle <= cycle + 1;

    // watchdog
    initial begin
        #1;
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
    end

    // reporting
    function automatic void note_error(string message);
        if (failed) return;
        errors++;
        if (errors == 1)
            first_error = message;
        if (errors <= 8)
            $display("[%0t] mismatch: %s", $time, message);
        if (errors >= 8)
            fail(first_error);
    endfunction

    // Mute later output, because the calling process may run on after $finish in some simulators.
    function automatic void fail(string message);
        if (failed) return;
        failed = 1;
        $display("BENCH FAIL: %s", message);
        $finish;
    endfunction

    // output checks and input drive, once a cycle on the falling edge
    function automatic logic [39:0] observed(int lane);
        if (lane == 0)
            return {2'b10, dm0_valid, dm0_id, dm0_i, dm0_q, dm0_lock};
        return {2'b10, dm1_valid, dm1_id, dm1_i, dm1_q, dm1_lock};
    endfunction

    function automatic void check_alternative(int lane, int line, logic [39:0] expected);
        int trial = int'(expected[31:16]);
        int index = int'(expected[15:0]);
        logic [39:0] seen_word = observed(lane);
        logic [TRIAL_SAMPLES:0] keep = '0;
        for (int k = 0; k <= TRIAL_SAMPLES; k++) begin
            logic [39:0] option = alternatives[(trial * (TRIAL_SAMPLES + 1) + k) * TRIAL_SAMPLES + index];
            if (candidates[trial][k] && seen_word[37:0] === option[37:0])
                keep[k] = 1'b1;
        end
        if (keep == '0)
            note_error($sformatf("lane %0d line %0d: trial %0d sample %0d seen %h matches no switch point",
                                 lane, line, trial, index, seen_word[37:0]));
        candidates[trial] = keep;
    endfunction

    function automatic void check_line(int line);
        for (int lane = 0; lane < 2; lane++) begin
            logic [79:0] half = lane == 0 ? traffic[line][159:80] : traffic[line][79:0];
            logic [39:0] expected = half[46:7];
            logic [39:0] seen_word = observed(lane);
            seen[lane][line] = seen_word[37] === 1'b1;
            if (expected[38]) begin
                check_alternative(lane, line, expected);
            end else if (seen_word[37:0] !== expected[37:0]) begin
                note_error($sformatf("lane %0d line %0d (segment cycle %0d): expected valid=%b id=%0d i=%0d q=%0d lock=%b, seen valid=%b id=%0d i=%0d q=%0d lock=%b",
                                     lane, line, line - segment_start, expected[37], expected[36:29],
                                     $signed(expected[28:15]), $signed(expected[14:1]), expected[0],
                                     seen_word[37], seen_word[36:29], $signed(seen_word[28:15]),
                                     $signed(seen_word[14:1]), seen_word[0]));
            end
        end
    endfunction

    function automatic void check_quiet();
        if (observed(0)[37:0] !== 38'd0 || observed(1)[37:0] !== 38'd0)
            note_error($sformatf("output outside traffic: dm0 %h dm1 %h", observed(0)[37:0], observed(1)[37:0]));
    endfunction

    function automatic void drive(int lane, logic [32:0] sample);
        if (lane == 0) begin
            ch0_valid = sample[32];
            ch0_id = sample[31:24];
            ch0_i = sample[23:12];
            ch0_q = sample[11:0];
        end else begin
            ch1_valid = sample[32];
            ch1_id = sample[31:24];
            ch1_i = sample[23:12];
            ch1_q = sample[11:0];
        end
    endfunction

    always @(negedge clk) begin
        if (segment_active) begin
            if (segment_cycle > 0)
                check_line(segment_start + segment_cycle - 1);
            if (segment_cycle == segment_length) begin
                segment_active = 0;
                segment_done_cycle = cycle;
                drive(0, '0);
                drive(1, '0);
            end else begin
                for (int lane = 0; lane < 2; lane++) begin
                    logic [79:0] half;
                    half = lane == 0 ? traffic[segment_start + segment_cycle][159:80]
                                     : traffic[segment_start + segment_cycle][79:0];
                    drive(lane, half[79:47]);
                    if (half[6])
                        collisions_seen[lane]++;
                end
                segment_cycle++;
            end
        end else begin
            if (cycle > 2)
                check_quiet();
            if (noise) begin
                drive(0, {1'($urandom_range(1)), 32'($urandom)});
                drive(1, {1'($urandom_range(1)), 32'($urandom)});
            end else begin
                drive(0, '0);
                drive(1, '0);
            end
        end
    end

    // ring receiver, sampled on the falling edge
    always @(negedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            received.delete();
        else if (ring_out_valid === 1'b1)
            received.push_back({ring_out_sop, ring_out_data});
        else if (ring_out_valid !== 1'b0)
            note_error("ring_out_valid unknown");
    end

    // ring packets
    task automatic send_bytes(input logic [7:0] bytes [8], input int count);
        for (int index = 0; index < count; index++) begin
            @(negedge ring_clk);
            while (ring_gaps != 0 && $urandom_range(3) == 0) begin
                ring_in_valid = 1'b0;
                ring_in_sop = 1'b0;
                @(negedge ring_clk);
            end
            ring_in_valid = 1'b1;
            ring_in_sop = index == 0;
            ring_in_data = bytes[index];
            if (index == 7)
                ->byte7_sent;
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_sop = 1'b0;
        ring_in_data = '0;
    endtask

    task automatic packet(input logic [7:0] bytes [8], output int status, output logic [31:0] data);
        logic [7:0] reply [8];
        int count = -1;
        int waited = 0;
        received.delete();
        send_bytes(bytes, 8);
        status = ST_LOST;
        data = '0;
        while (waited < 48) begin
            @(negedge ring_clk);
            #0.01;
            waited++;
            while (received.size() > 0) begin
                logic [8:0] item = received.pop_front();
                if (item[8]) count = 0;
                if (count >= 0 && count < 8) begin
                    reply[count] = item[7:0];
                    count++;
                end
            end
            if (count == 8) break;
        end
        if (count != 8) return;
        check_reply(bytes, reply);
        if (reply[7] === 8'h00 && bytes[7] == 8'h00)
            status = 0;
        else if (reply[7] === 8'h01 || reply[7] === 8'h02 || reply[7] === 8'h03)
            status = reply[7];
        else
            note_error($sformatf("ring status byte %h", reply[7]));
        data = {reply[3], reply[4], reply[5], reply[6]};
    endtask

    // Only an OK read may change bytes 3 to 6
    function automatic void check_reply(input logic [7:0] bytes [8], input logic [7:0] reply [8]);
        for (int index = 0; index < 3; index++)
            if (reply[index] !== bytes[index])
                note_error($sformatf("ring byte %0d changed: sent %h, returned %h", index, bytes[index], reply[index]));
        if (bytes[0][5:4] != 0 || reply[7] !== 8'h01)
            for (int index = 3; index < 7; index++)
                if (reply[index] !== bytes[index])
                    note_error($sformatf("ring data byte %0d changed without an OK read: %h to %h, status %h",
                                         index, bytes[index], reply[index], reply[7]));
    endfunction

    // second packet follows the first at once, and pauses after byte 3
    task automatic back_to_back(input logic [7:0] first [8], input logic [7:0] second [8], input int gap,
                                output int first_status, output int second_status, output logic [31:0] second_data);
        logic [7:0] replies [2][8];
        int count = -1;
        int packet_number = -1;
        int gaps = ring_gaps;
        received.delete();
        ring_gaps = 0;
        send_bytes(first, 8);
        send_bytes(second, 4);
        ring_gaps = gaps;
        ring_in_valid = 1'b0;
        repeat (gap) @(negedge ring_clk);
        for (int index = 4; index < 8; index++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = second[index];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        repeat (8) @(negedge ring_clk);
        #0.01;
        while (received.size() > 0) begin
            logic [8:0] item = received.pop_front();
            if (item[8]) begin
                packet_number++;
                count = 0;
            end
            if (packet_number >= 0 && packet_number < 2 && count >= 0 && count < 8) begin
                replies[packet_number][count] = item[7:0];
                count++;
            end
        end
        first_status = packet_number >= 0 ? int'(replies[0][7]) : ST_LOST;
        second_status = packet_number >= 1 && count == 8 ? int'(replies[1][7]) : ST_LOST;
        second_data = '0;
        if (first_status != ST_LOST)
            check_reply(first, replies[0]);
        if (second_status != ST_LOST) begin
            check_reply(second, replies[1]);
            second_data = {replies[1][3], replies[1][4], replies[1][5], replies[1][6]};
        end
    endtask

    function automatic void make_packet(output logic [7:0] bytes [8], input int station, input int op,
                                        input int address, input logic [31:0] value);
        bytes[0] = {2'(station), 2'(op), 4'h0};
        bytes[1] = address[15:8];
        bytes[2] = address[7:0];
        bytes[3] = value[31:24];
        bytes[4] = value[23:16];
        bytes[5] = value[15:8];
        bytes[6] = value[7:0];
        bytes[7] = 8'h00;
    endfunction

    // accesses retried until answered OK
    task automatic access(input int station, input int op, input int address, input logic [31:0] value,
                          output logic [31:0] data);
        logic [7:0] bytes [8];
        int status;
        make_packet(bytes, station, op, address, value);
        for (int attempt = 0; attempt < 400; attempt++) begin
            packet(bytes, status, data);
            if (status == ST_OK) return;
            if (status != ST_RETRY) begin
                note_error($sformatf("ring access station %0d op %0d address %h: status %0d", station, op, address, status));
                return;
            end
        end
        fail($sformatf("ring access station %0d address %h never answered OK", station, address));
    endtask

    task automatic read_register(input int station, input int address, output logic [31:0] data);
        access(station, 0, address, '0, data);
    endtask

    // resets
    task automatic reset_pulse(input int kind, input int periods, input int at);
        resets_active++;
        if (segment_active)
            wait (segment_cycle >= at || !segment_active);
        @(negedge clk);
        #0.001;
        assert_resets(kind, 1'b1);
        #(periods * ring_ns);
        assert_resets(kind, 1'b0);
        resets_active--;
    endtask

    function automatic void assert_resets(int kind, bit active);
        if (kind & 1) rst_n = !active;
        if (kind & 2) ring_rst_n = !active;
    endfunction

    task automatic sweep_wait();
        logic [7:0] bytes [8];
        int status;
        logic [31:0] data;
        make_packet(bytes, 0, 0, 3, '0);
        for (int attempt = 0; attempt < 200; attempt++) begin
            packet(bytes, status, data);
            if (status == ST_OK && data[0]) return;
            if (status == ST_ERROR && attempt > 3)
                note_error("STATUS read answered ERROR after the reset ended");
        end
        fail("sweep never ended");
    endtask

    // one reset inside a ring-to-core transfer
    task automatic transfer_reset(input int station, input int address, input logic [31:0] value,
                                  input int kind, input int offset, input bit restart);
        logic [7:0] bytes [8];
        int status;
        logic [31:0] data;
        make_packet(bytes, station, restart ? 2 : 1, address, value);
        fork
            packet(bytes, status, data);
            begin
                @byte7_sent;
                @(posedge ring_clk);
                repeat (offset) @(negedge clk);
                reset_pulse(kind, 4, 0);
            end
        join
        if (status == ST_RETRY || status == ST_ERROR)
            note_error($sformatf("transfer at offset %0d was not accepted (status %0d)", offset, status));
    endtask

    // window of a polled value
    function automatic bit record_matches(int lane, int carrier, int field, logic [31:0] value,
                                          int first_line, int last_line, int count);
        int latest = -1;
        for (int index = 0; index < count; index++) begin
            logic [191:0] item = records[index];
            int line = int'(item[191:160]);
            if (item[159:152] != lane || item[151:144] != carrier) continue;
            if (line <= first_line) latest = index;
            else if (line <= last_line && item[127 - 32 * field -: 32] == value) return 1;
        end
        return latest >= 0 && records[latest][127 - 32 * field -: 32] == value;
    endfunction

    function automatic int current_line();
        return segment_active ? segment_start + segment_cycle : segment_start + segment_length;
    endfunction

    // script interpreter
    int record_count = 0;

    task automatic run_script();
        int position = 0;
        int last_collisions [2] = '{0, 0};
        forever begin
            logic [159:0] word = script[position];
            int op = int'(word[159:152]);
            int station = int'(word[151:144]);
            int address = int'(word[143:128]);
            logic [31:0] data = word[127:96];
            logic [31:0] mask = word[95:64];
            int at = int'(word[63:32]);
            int deadline = int'(word[31:0]);
            logic [31:0] value;
            position++;

            if (at != 0 && segment_active && op != OP_RESET_ASSERT)
                wait (segment_cycle >= at || !segment_active);

            case (op)
                0: return;

                OP_STEP: if (!failed) $display("[%0t] %s: %s", $time, test_name, word[151:0]);

                OP_WRITE: access(station, 1, address, data, value);

                OP_RESTART: access(station, 2, address, '0, value);

                OP_READ: begin
                    read_register(station, address, value);
                    if ((value & mask) !== data)
                        note_error($sformatf("station %0d register %h: expected %h, read %h", station, address, data, value & mask));
                end

                OP_READ_EITHER: begin
                    read_register(station, address, value);
                    if (value !== data && value !== mask)
                        note_error($sformatf("station %0d register %h: read %h, neither old %h nor new %h",
                                             station, address, value, data, mask));
                end

                OP_READ_PAIR: begin
                    logic [7:0] first_bytes [8];
                    logic [7:0] second_bytes [8];
                    bit first_done = 0, second_done = 0;
                    int status;
                    make_packet(first_bytes, station, 0, address, '0);
                    make_packet(second_bytes, station, 0, deadline, '0);
                    deadline = 0;
                    for (int attempt = 0; attempt < 60 && !(first_done && second_done); attempt++) begin
                        if (!first_done) begin
                            packet(first_bytes, status, value);
                            if (status == ST_OK) begin
                                first_done = 1;
                                if (value !== data) note_error($sformatf("interleaved read %h: %h, expected %h", address, value, data));
                            end
                        end
                        if (!second_done) begin
                            packet(second_bytes, status, value);
                            if (status == ST_OK) begin
                                second_done = 1;
                                if (value !== mask) note_error($sformatf("interleaved read: %h, expected %h", value, mask));
                            end
                        end
                    end
                    if (!(first_done && second_done))
                        note_error($sformatf("interleaved reads of %h on station %0d never both answered", address, station));
                end

                OP_PACKET: begin
                    logic [7:0] bytes [8];
                    int status;
                    for (int index = 0; index < 4; index++) bytes[index] = data[31 - 8 * index -: 8];
                    for (int index = 0; index < 4; index++) bytes[4 + index] = mask[31 - 8 * index -: 8];
                    packet(bytes, status, value);
                    if (!address[status])
                        note_error($sformatf("packet %h%h: answer %0d, allowed set %b", data, mask, status, address[4:0]));
                end

                OP_CUT: begin
                    logic [7:0] bytes [8];
                    for (int index = 0; index < 4; index++) bytes[index] = data[31 - 8 * index -: 8];
                    for (int index = 0; index < 4; index++) bytes[4 + index] = mask[31 - 8 * index -: 8];
                    send_bytes(bytes, address);
                end

                OP_BACK_TO_BACK: begin
                    logic [7:0] first [8];
                    logic [7:0] second [8];
                    logic [159:0] next_word = script[position];
                    int first_status, second_status;
                    logic [31:0] second_data;
                    position++;
                    for (int index = 0; index < 4; index++) first[index] = data[31 - 8 * index -: 8];
                    for (int index = 0; index < 4; index++) first[4 + index] = mask[31 - 8 * index -: 8];
                    for (int index = 0; index < 4; index++) second[index] = next_word[127 - 8 * index -: 8];
                    for (int index = 0; index < 4; index++) second[4 + index] = next_word[95 - 8 * index -: 8];
                    back_to_back(first, second, int'(next_word[63:32]), first_status, second_status, second_data);
                    if (!address[first_status] || !next_word[128 + second_status])
                        note_error($sformatf("back-to-back packets on station %0d: answers %0d and %0d", station,
                                             first_status, second_status));
                    else if (second[0][5:4] == 0 && second_status == ST_OK && second_data !== next_word[31:0])
                        note_error($sformatf("paused read on station %0d: %h, expected %h", station, second_data,
                                             next_word[31:0]));
                    else if (!failed && second[0][5:4] == 0)
                        $display("[%0t] %s: paused read on station %0d answered %0d", $time, test_name, station,
                                 second_status);
                end

                OP_SEGMENT: begin
                    if (cycle < segment_done_cycle + 40)
                        wait (cycle >= segment_done_cycle + 40);
                    @(posedge clk);
                    segment_start = int'(data);
                    segment_length = int'(mask);
                    segment_cycle = 0;
                    segment_active = 1;
                end

                OP_WAIT_SEGMENT: wait (!segment_active);

                OP_RESET_ASSERT: fork
                    reset_pulse(address, int'(data), at);
                join_none

                OP_RESET_WAIT: begin
                    #0.01;
                    wait (resets_active == 0);
                end

                OP_TRANSFER_RESET: begin
                    repeat (20) @(posedge ring_clk);
                    transfer_reset(station, address, data, mask[7:0], int'(mask[15:8]), mask[16]);
                end

                OP_SWEEP_WAIT: sweep_wait();

                OP_IDLE: repeat (data) @(posedge clk);

                OP_RING_WAIT: repeat (data) @(posedge ring_clk);

                OP_NOISE: noise = data[0];

                OP_TEST_MODE: test_mode = data[0];

                OP_READ_COLLISIONS: begin
                    int lane = station - 1;
                    int low = collisions_seen[lane] - 3;
                    read_register(station, 'h100, value);
                    if (int'(value) < low || int'(value) > collisions_seen[lane] || int'(value) < last_collisions[lane])
                        note_error($sformatf("lane %0d COLLISIONS %0d outside %0d..%0d", lane, value, low, collisions_seen[lane]));
                    else if (!failed)
                        $display("[%0t] %s: lane %0d COLLISIONS %0d", $time, test_name, lane, value);
                    last_collisions[lane] = int'(value);
                end

                OP_MONITOR_READ: begin
                    int first_line = current_line();
                    read_register(station, address, value);
                    if (!record_matches(station - 1, int'(mask), address - 'h103, value, first_line,
                                        current_line(), MAX_RECORDS))
                        note_error($sformatf("lane %0d monitor register %h: %h is no write-back of carrier %0d in lines %0d..%0d",
                                             station - 1, address, value, mask, first_line, current_line()));
                end

                OP_RATE_READ: begin
                    int first_line = current_line();
                    read_register(0, 'h2, value);
                    if (!record_matches(RATE_RECORD_LANE, 0, 0, value, first_line, current_line(), MAX_RECORDS))
                        note_error($sformatf("BEACON_RATE %h is no rate of lines %0d..%0d", value, first_line, current_line()));
                    else if (!failed)
                        $display("[%0t] %s: BEACON_RATE %0d", $time, test_name, $signed(value));
                end

                OP_LOOP_PAIR: begin
                    if (seen[0][data] && (loop_cycles == 0 || int'(mask) < loop_cycles))
                        loop_cycles = int'(mask);
                    if (mask == 24 && !failed)
                        $display("FIGURE loop_cycles %0d", loop_cycles);
                end

                OP_MSPS: begin
                    int count = 0;
                    for (int line = int'(data); line < int'(mask); line++)
                        count += seen[0][line] + seen[1][line];
                    if (!failed) $display("FIGURE msps %0.1f", count / ((mask - data) * period_ns / 1000.0));
                end

                OP_ALT_DONE: begin
                    for (int trial = 0; trial < data; trial++)
                        if (candidates[trial][TRIAL_SAMPLES - 1:0] == '0)
                            note_error($sformatf("cfg write of trial %0d never took effect", trial));
                end

                default: fail($sformatf("unknown script operation %0d", op));
            endcase

            if (deadline != 0 && segment_cycle > deadline)
                note_error($sformatf("operation %0d on station %0d address %h ended at segment cycle %0d, after cycle %0d",
                                     op, station, address, segment_cycle, deadline));
        end
    endtask

    // main
    initial begin
        string prefix;
        #0.2;
        prefix = {"tests/cases/", test_name};
        // Clear the tables first, because gate-level runs fill every variable at random
        // and the script ends at the first word of operation 0.
        for (int index = 0; index < MAX_SCRIPT; index++) script[index] = '0;
        for (int index = 0; index < MAX_LINES; index++) traffic[index] = '0;
        for (int index = 0; index < MAX_ALT; index++) alternatives[index] = '0;
        $readmemh({prefix, ".script.hex"}, script);
        $readmemh({prefix, ".traffic.hex"}, traffic);
        $readmemh({prefix, ".alt.hex"}, alternatives);
        for (int index = 0; index < MAX_RECORDS; index++) records[index] = {32'hFFFFFFFF, 8'hFF, 152'd0};
        $readmemh({prefix, ".mon.hex"}, records);
        for (int trial = 0; trial < MAX_TRIALS; trial++) candidates[trial] = '1;
        if (script[0][159:152] == 0)
            fail($sformatf("no script for test %s", test_name));
        $display("[%0t] %s: clk %0.2f ns, ring_clk %0.2f ns", $time, test_name, period_ns, ring_ns);

        // power-up reset at its minimum length
        #(4 * ring_ns);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;

        run_script();
        repeat (20) @(posedge clk);
        if (errors != 0 || failed) begin
            fail(first_error);
        end else begin
            $display("BENCH PASS");
            $finish;
        end
    end

endmodule
