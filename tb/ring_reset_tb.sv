// Ring reset testbench
`timescale 1ns/1ps

module ring_reset_tb;

    // ports
    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        ring_in_valid = 1'b0, ring_in_sop = 1'b0;
    logic [7:0]  ring_in_data = '0;
    logic        ring_out_valid, ring_out_sop;
    logic [7:0]  ring_out_data;
    logic        dm0_valid, dm1_valid, dm0_lock, dm1_lock;
    logic [7:0]  dm0_id, dm1_id;
    logic [13:0] dm0_i, dm0_q, dm1_i, dm1_q;
    logic [7:0]  scan_out;

    doppler_tracker dut (
        .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
        .ch0_valid(1'b0), .ch0_id(8'd0), .ch0_i(12'd0), .ch0_q(12'd0),
        .ch1_valid(1'b0), .ch1_id(8'd0), .ch1_i(12'd0), .ch1_q(12'd0),
        .dm0_valid(dm0_valid), .dm0_id(dm0_id), .dm0_i(dm0_i), .dm0_q(dm0_q), .dm0_lock(dm0_lock),
        .dm1_valid(dm1_valid), .dm1_id(dm1_id), .dm1_i(dm1_i), .dm1_q(dm1_q), .dm1_lock(dm1_lock),
        .ring_in_valid(ring_in_valid), .ring_in_sop(ring_in_sop), .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid), .ring_out_sop(ring_out_sop), .ring_out_data(ring_out_data),
        .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
    );

    // options
    real period_ns = 12.5;
    real ring_ns = 50.0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("ring_ns=%f", ring_ns));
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

    // watchdog
    initial begin
        #20000;
        fail("watchdog: still running after 20 us");
    end

    function automatic void fail(string message);
        $display("BENCH FAIL: %s", message);
        $finish;
    endfunction

    // Every ring output is 0 in ring reset
    int checks = 0;

    function automatic void check_cleared(string where);
        checks++;
        if ({ring_out_valid, ring_out_sop, ring_out_data} !== 10'd0)
            fail($sformatf("%s: ring_out_valid %b, ring_out_sop %b, ring_out_data %h, all must be 0",
                           where, ring_out_valid, ring_out_sop, ring_out_data));
    endfunction

    // Judge only falling edges whose previous rising edge came in reset, because a
    // gate-level run starts its flops at random and the reset acts at that edge.
    bit reset_seen = 0;

    always @(posedge ring_clk)
        reset_seen = ring_rst_n === 1'b0;

    always @(negedge ring_clk)
        if (reset_seen && ring_rst_n === 1'b0)
            check_cleared($sformatf("falling edge in ring reset at %0t", $time));

    // ring receiver
    logic [8:0] received [$];

    always @(negedge ring_clk)
        if (ring_rst_n === 1'b1 && ring_out_valid === 1'b1)
            received.push_back({ring_out_sop, ring_out_data});
        else if (ring_rst_n === 1'b1 && ring_out_valid !== 1'b0)
            fail("ring_out_valid unknown");

    // Packet for station 3, which no station answers
    logic [7:0] packet [8] = '{8'hC0, 8'h5A, 8'hA5, 8'h3C, 8'hC3, 8'h96, 8'h69, 8'hFF};

    task automatic send(input int count);
        for (int index = 0; index < count; index++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_sop = index == 0;
            ring_in_data = packet[index];
        end
    endtask

    task automatic idle();
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_sop = 1'b0;
        ring_in_data = '0;
    endtask

    // Drive a packet's byte 0 at every edge, which a ring in reset must ignore
    task automatic drive_in_reset();
        ring_in_valid = 1'b1;
        ring_in_sop = 1'b1;
        ring_in_data = packet[0];
    endtask

    // Ring reset of four ring_clk periods, asserted between edges
    task automatic ring_reset(input bit with_core);
        int first = checks;
        #(ring_ns / 4.0);
        ring_rst_n = 1'b0;
        if (with_core)
            rst_n = 1'b0;
        #1;
        check_cleared("1 ns after ring_rst_n falls");
        drive_in_reset();
        #(4.0 * ring_ns);
        ring_rst_n = 1'b1;
        rst_n = 1'b1;
        $display("[%0t] ring_reset_tb: ring_out at 0 at %0d checks in the reset", $time, checks - first);
        if (checks - first < 4)
            fail("too few checks in the reset");
    endtask

    // A packet after the release passes through unchanged
    task automatic pass_packet();
        received.delete();
        idle();
        repeat (4) @(negedge ring_clk);
        send(8);
        idle();
        repeat (6) @(negedge ring_clk);
        #1;
        if (received.size() != 8)
            fail($sformatf("%0d bytes came back from a packet of 8", received.size()));
        for (int index = 0; index < 8; index++)
            if (received[index] !== {index == 0, packet[index]})
                fail($sformatf("byte %0d came back as sop %b data %h, sent %h", index, received[index][8],
                               received[index][7:0], packet[index]));
        $display("[%0t] ring_reset_tb: packet of 8 bytes passed", $time);
    endtask

    // main
    initial begin
        $timeformat(-9, 1, " ns", 0);
        $display("[%0t] ring_reset_tb: clk %0.2f ns, ring_clk %0.2f ns", $time, period_ns, ring_ns);

        // power-up reset at its minimum length, with ring_in busy
        drive_in_reset();
        #(4.0 * ring_ns);
        if (checks < 3)
            fail("too few checks in the power-up reset");
        $display("[%0t] ring_reset_tb: ring_out at 0 at %0d checks in the power-up reset", $time, checks);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        pass_packet();

        // ring reset alone, with bytes in the stations and on ring_out
        idle();
        send(5);
        if (ring_out_valid !== 1'b1)
            fail("no byte on ring_out when the reset came");
        ring_reset(1'b0);
        pass_packet();

        // both resets together
        idle();
        send(6);
        ring_reset(1'b1);
        pass_packet();

        $display("BENCH PASS");
        $finish;
    end

endmodule
