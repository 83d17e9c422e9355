// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    localparam real PERIOD_NS = 50.0;
    localparam int EXTRA_BITS = 64;

    logic       clk = 1'b0;
    logic       ring_clk = 1'b0;
    logic [7:0] scan_in = 8'd0;
    logic [7:0] scan_out;

    int longest;
    int shift_cycles;
    int compared [CHAIN_COUNT];
    int mismatches [CHAIN_COUNT];
    bit pattern [CHAIN_COUNT][$];
    int failures;

    doppler_tracker dut (
`ifdef USE_POWER_PINS
        .VDD            (1'b1),
        .VSS            (1'b0),
`endif
        .clk            (clk),
        .rst_n          (1'b1),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .ch0_valid      (1'b0),
        .ch0_id         (8'd0),
        .ch0_i          (12'd0),
        .ch0_q          (12'd0),
        .ch1_valid      (1'b0),
        .ch1_id         (8'd0),
        .ch1_i          (12'd0),
        .ch1_q          (12'd0),
        .dm0_valid      (),
        .dm0_id         (),
        .dm0_i          (),
        .dm0_q          (),
        .dm0_lock       (),
        .dm1_valid      (),
        .dm1_id         (),
        .dm1_i          (),
        .dm1_q          (),
        .dm1_lock       (),
        .ring_in_valid  (1'b0),
        .ring_in_sop    (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (),
        .ring_out_sop   (),
        .ring_out_data  (),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Run both clocks in phase at the shift period
    always #(PERIOD_NS / 2.0) clk = !clk;
    always #(PERIOD_NS / 2.0) ring_clk = !ring_clk;

    initial begin
        int seed;
        int unused;

        seed = 1;
        unused = $value$plusargs("seed=%d", seed);
        unused = $urandom(seed);

        // Draw one pattern a chain
        longest = 0;
        for (int k = 0; k < CHAIN_COUNT; k++) begin
            if (CHAIN_LENGTH[k] > longest) begin
                longest = CHAIN_LENGTH[k];
            end
        end
        shift_cycles = longest + EXTRA_BITS;
        for (int k = 0; k < CHAIN_COUNT; k++) begin
            // Start with 0011 so that both values and both transitions occur
            pattern[k] = {1'b0, 1'b0, 1'b1, 1'b1};
            while (pattern[k].size() < shift_cycles) begin
                pattern[k].push_back($urandom_range(1, 0));
            end
            $display("scan_shift: chain %0d, %0d flops, inverted %0d", k, CHAIN_LENGTH[k], CHAIN_INVERTED[k]);
        end
        $display("scan_shift: shifting %0d cycles at %0.1f ns", shift_cycles, PERIOD_NS);

        // Shift and compare after each rising edge
        for (int edge_count = 1; edge_count <= shift_cycles; edge_count++) begin
            for (int k = 0; k < CHAIN_COUNT; k++) begin
                scan_in[k] = pattern[k][edge_count - 1];
            end
            @(posedge clk);
            @(negedge clk);
            for (int k = 0; k < CHAIN_COUNT; k++) begin
                if (edge_count >= CHAIN_LENGTH[k]) begin
                    bit expected;

                    expected = pattern[k][edge_count - CHAIN_LENGTH[k]] ^ CHAIN_INVERTED[k];
                    compared[k]++;
                    if (scan_out[k] !== expected) begin
                        if (mismatches[k] < 4) begin
                            $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b",
                                     k, edge_count, scan_out[k], expected);
                        end
                        mismatches[k]++;
                    end
                end
            end
            if (edge_count % 256 == 0) begin
                $display("scan_shift: %0d of %0d cycles", edge_count, shift_cycles);
            end
        end

        // Report each chain
        failures = 0;
        $display("chain  length  compared  mismatches");
        for (int k = 0; k < CHAIN_COUNT; k++) begin
            $display("%5d  %6d  %8d  %10d", k, CHAIN_LENGTH[k], compared[k], mismatches[k]);
            if (mismatches[k] != 0 || compared[k] < EXTRA_BITS) begin
                failures++;
            end
        end
        if (failures != 0) begin
            $display("SCAN SHIFT FAIL: %0d chains do not shift", failures);
            $fatal(1, "scan shift failed");
        end
        $display("SCAN SHIFT PASS");
        $finish;
    end

endmodule
