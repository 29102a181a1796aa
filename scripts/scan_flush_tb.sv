// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_flush_tb;

    `include "chains.svh"

    localparam real SHIFT_PERIOD = 50.0;

    logic        core_clk = 1'b0;
    logic        host_clk = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;
    logic        smp_ready;
    logic        res_valid;
    logic [63:0] res_data;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    int          errors [CHAINS];
    bit          done [CHAINS];

    valga_acq dut (
        .smp_valid  (1'b0),
        .smp_ready  (smp_ready),
        .smp_data   (32'd0),
        .core_clk   (core_clk),
        .core_rst_n (1'b1),
        .res_valid  (res_valid),
        .res_ready  (1'b0),
        .res_data   (res_data),
        .reg_req    (1'b0),
        .reg_we     (1'b0),
        .reg_addr   (8'd0),
        .reg_wdata  (32'd0),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .host_clk   (host_clk),
        .host_rst_n (1'b1),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Shift clocks
    // host_clk runs a quarter period behind core_clk, so a chain that took the other clock would
    // shift at the wrong moment.
    always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

    initial begin
        #(SHIFT_PERIOD / 4);
        forever #(SHIFT_PERIOD / 2) host_clk = ~host_clk;
    end

    // Pattern of one chain
    // Zeros fill the chain, a single one walks through it, ones fill it again, a single zero walks
    // through, and a random word of the chain's length follows, so every flop passes 0, 1 and both
    // edges and a chain one flop longer or shorter shows the walking bits a cycle off.
    function automatic void make_pattern(input int length, ref bit pattern []);
        pattern = new [5 * length + 2];
        foreach (pattern[i]) begin
            pattern[i] = 1'b0;
        end
        pattern[length] = 1'b1;
        for (int i = 2 * length + 1; i < 3 * length + 1; i++) begin
            pattern[i] = 1'b1;
        end
        for (int i = 3 * length + 2; i < 4 * length + 2; i++) begin
            pattern[i] = 1'b1;
        end
        for (int i = 4 * length + 2; i < 5 * length + 2; i++) begin
            pattern[i] = $urandom_range(0, 1);
        end
    endfunction

    // Shift and compare
    // scan_in changes and scan_out is read at the falling edge, half a period from either rising
    // edge. After cycle c the last flop holds the bit that entered CHAIN_LENGTH cycles before.
    task automatic shift_chain(input int chain);
        bit   pattern [];
        int   length;
        logic expected;
        logic seen;

        length = CHAIN_LENGTH[chain];
        make_pattern(length, pattern);
        for (int cycle = 0; cycle < pattern.size() + length; cycle++) begin
            if (CHAIN_ON_HOST[chain]) begin
                @(negedge host_clk);
            end else begin
                @(negedge core_clk);
            end
            seen = scan_out[chain];
            if (cycle >= length) begin
                expected = pattern[cycle - length] ^ CHAIN_INVERTS[chain];
                if (seen !== expected) begin
                    if (errors[chain] < 5) begin
                        $display("chain %0d: cycle %0d gives %b, expected %b (pattern bit %0d)",
                                 chain, cycle, seen, expected, cycle - length);
                    end
                    errors[chain]++;
                end
            end
            scan_in[chain] = (cycle < pattern.size()) ? pattern[cycle] : 1'b0;
        end
        done[chain] = 1'b1;
    endtask

    initial begin
        int failed;

        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int index = chain;
            fork
                shift_chain(index);
            join_none
        end
        wait fork;

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops on %s, %0d cycles shifted, %0d mismatches", chain, CHAIN_LENGTH[chain],
                     CHAIN_ON_HOST[chain] ? "host_clk" : "core_clk", 6 * CHAIN_LENGTH[chain] + 2, errors[chain]);
            if (errors[chain] != 0 || !done[chain]) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

    // Watchdog
    initial begin
        int longest;

        longest = 0;
        foreach (CHAIN_LENGTH[chain]) begin
            longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
        end
        #(SHIFT_PERIOD * (6 * longest + 10) * 2);
        $error("SCAN FAIL: time-out");
        $finish;
    end

endmodule
