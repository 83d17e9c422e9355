// Four-state reset testbench
`timescale 1ns / 1ps

module reset_xcheck_tb;

    localparam real CLK_PERIOD_NS = 12.5;
    localparam real RING_PERIOD_NS = 50.0;
    localparam int RESET_RING_CYCLES = 4;
    localparam int SWEEP_CYCLES = 256;
    // Allow for the reset synchronizers and the pipeline to drain behind the sweep
    localparam int SETTLE_CYCLES = 32;
    localparam int CHECK_CYCLES = 128;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'bx;
    logic        ring_rst_n = 1'bx;
    logic        ch0_valid = 1'bx;
    logic        ch1_valid = 1'bx;
    logic        ring_in_valid = 1'bx;
    logic        ring_in_sop = 1'bx;

    logic        dm0_valid;
    logic [7:0]  dm0_id;
    logic [13:0] dm0_i;
    logic [13:0] dm0_q;
    logic        dm0_lock;
    logic        dm1_valid;
    logic [7:0]  dm1_id;
    logic [13:0] dm1_i;
    logic [13:0] dm1_q;
    logic        dm1_lock;
    logic        ring_out_valid;
    logic        ring_out_sop;
    logic [7:0]  ring_out_data;
    logic [7:0]  scan_out;

    bit          checking = 1'b0;
    int          core_checks;
    int          ring_checks;
    int          failures;

    // Data inputs stay unknown throughout, because no valid is ever raised
    doppler_tracker dut (
`ifdef USE_POWER_PINS
        .VDD            (1'b1),
        .VSS            (1'b0),
`endif
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ch0_valid      (ch0_valid),
        .ch0_id         (8'bx),
        .ch0_i          (12'bx),
        .ch0_q          (12'bx),
        .ch1_valid      (ch1_valid),
        .ch1_id         (8'bx),
        .ch1_i          (12'bx),
        .ch1_q          (12'bx),
        .dm0_valid      (dm0_valid),
        .dm0_id         (dm0_id),
        .dm0_i          (dm0_i),
        .dm0_q          (dm0_q),
        .dm0_lock       (dm0_lock),
        .dm1_valid      (dm1_valid),
        .dm1_id         (dm1_id),
        .dm1_i          (dm1_i),
        .dm1_q          (dm1_q),
        .dm1_lock       (dm1_lock),
        .ring_in_valid  (ring_in_valid),
        .ring_in_sop    (ring_in_sop),
        .ring_in_data   (8'bx),
        .ring_out_valid (ring_out_valid),
        .ring_out_sop   (ring_out_sop),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'bx),
        .scan_out       (scan_out)
    );

    // Clocks, with ring_clk offset so that no edges line up
    always #(CLK_PERIOD_NS / 2.0) clk = !clk;
    initial begin
        #3.7;
        forever #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;
    end

    function automatic void report(string name, logic [31:0] value, bit bad);
        if (bad) begin
            if (failures < 20) begin
                $display("reset_xcheck: %0.1f ns: %s = %h", $realtime, name, value);
            end
            failures++;
        end
    endfunction

    // Check the core outputs on every clk cycle of the window
    always @(negedge clk) begin
        if (checking) begin
            core_checks++;
            report("dm0_valid", dm0_valid, $isunknown(dm0_valid));
            report("dm1_valid", dm1_valid, $isunknown(dm1_valid));
            report("dm0_lock", dm0_lock, $isunknown(dm0_lock) || (dm0_valid !== 1'b1 && dm0_lock !== 1'b0));
            report("dm1_lock", dm1_lock, $isunknown(dm1_lock) || (dm1_valid !== 1'b1 && dm1_lock !== 1'b0));
            report("dm0_id", dm0_id, $isunknown(dm0_id) || (dm0_valid !== 1'b1 && dm0_id !== 8'd0));
            report("dm1_id", dm1_id, $isunknown(dm1_id) || (dm1_valid !== 1'b1 && dm1_id !== 8'd0));
            report("dm0_i", dm0_i, $isunknown(dm0_i) || (dm0_valid !== 1'b1 && dm0_i !== 14'd0));
            report("dm1_i", dm1_i, $isunknown(dm1_i) || (dm1_valid !== 1'b1 && dm1_i !== 14'd0));
            report("dm0_q", dm0_q, $isunknown(dm0_q) || (dm0_valid !== 1'b1 && dm0_q !== 14'd0));
            report("dm1_q", dm1_q, $isunknown(dm1_q) || (dm1_valid !== 1'b1 && dm1_q !== 14'd0));
        end
    end

    // Check the ring outputs on every ring_clk cycle of the window
    always @(negedge ring_clk) begin
        if (checking) begin
            ring_checks++;
            report("ring_out_valid", ring_out_valid, $isunknown(ring_out_valid));
            report("ring_out_sop", ring_out_sop, $isunknown(ring_out_sop));
        end
    end

    initial begin
        $display("reset_xcheck: all-X start");
        #(RING_PERIOD_NS);

        // Assert both resets for their minimum length
        @(negedge clk);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        ch0_valid = 1'b0;
        ch1_valid = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_sop = 1'b0;
        $display("reset_xcheck: %0.1f ns: resets asserted for %0d ring_clk periods", $realtime, RESET_RING_CYCLES);
        #(RESET_RING_CYCLES * RING_PERIOD_NS);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        $display("reset_xcheck: %0.1f ns: resets released", $realtime);

        // Wait out the sweep, then check
        repeat (SWEEP_CYCLES + SETTLE_CYCLES) @(posedge clk);
        $display("reset_xcheck: %0.1f ns: sweep over, checking %0d clk cycles", $realtime, CHECK_CYCLES);
        checking = 1'b1;
        repeat (CHECK_CYCLES) @(posedge clk);
        checking = 1'b0;

        $display("reset_xcheck: %0d clk and %0d ring_clk samples, %0d unknown or nonzero outputs",
                 core_checks, ring_checks, failures);
        if (failures != 0 || core_checks == 0 || ring_checks == 0) begin
            $display("RESET XCHECK FAIL");
            $fatal(1, "unknown outputs after reset");
        end
        $display("RESET XCHECK PASS");
        $finish;
    end

endmodule
