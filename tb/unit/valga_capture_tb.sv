// Unit testbench of valga_capture
`timescale 1ns/1ps

module valga_capture_tb;

    localparam int WORDS = 1024;
    localparam int READ_LATENCY = 3;
    localparam int REPORT_LIMIT = 10;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        smp_valid = 1'b0;
    logic        smp_ready;
    logic [31:0] smp_data = '0;
    logic        start = 1'b0;
    logic        done;
    logic        rd_en = 1'b0;
    logic [9:0]  rd_addr = '0;
    logic [31:0] rd_data;

    logic [31:0] reference [WORDS];
    int          done_count = 0;
    int          writes = 0;
    int          passed = 0;
    int          failed = 0;
    int          errors = 0;

    always #6.1035 clk = ~clk;

    valga_capture dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .smp_valid (smp_valid),
        .smp_ready (smp_ready),
        .smp_data  (smp_data),
        .start     (start),
        .done      (done),
        .rd_en     (rd_en),
        .rd_addr   (rd_addr),
        .rd_data   (rd_data)
    );

    // Monitors
    always @(posedge clk) begin
        if (done === 1'b1) begin
            done_count++;
        end

        if (dut.ram_we_q === 1'b1 && (dut.ram0_en_q === 1'b1 || dut.ram1_en_q === 1'b1)) begin
            writes++;
        end
    end

    logic released = 1'b0;

    always @(posedge clk) begin
        released <= rst_n;
    end

    always @(negedge clk) begin
        if (released && rst_n && smp_ready !== 1'b1) begin
            if (errors < REPORT_LIMIT) begin
                $display("%t: smp_ready low out of reset", $time);
            end
            errors++;
        end
    end

    task automatic check(input string name);
        if (errors == 0) begin
            $display("%s: pass", name);
            passed++;
        end else begin
            $display("%s: %0d errors", name, errors);
            failed++;
        end
        errors = 0;
    endtask

    // Pipelined reads of the whole snapshot, one request every `spacing` cycles
    task automatic read_back(input int spacing);
        logic [9:0] pending [$];
        int         age [$];
        logic [9:0] address;
        int         reads;
        int         cycle;

        reads = 0;
        cycle = 0;

        while (reads < WORDS || pending.size() != 0) begin
            if (reads < WORDS && cycle % spacing == 0) begin
                address = 10'(reads * 389 + 17);
                rd_en = 1'b1;
                rd_addr = address;
                pending.push_back(address);
                age.push_back(0);
                reads++;
            end else begin
                rd_en = 1'b0;
                rd_addr = 10'(cycle);
            end

            cycle++;
            @(negedge clk);

            foreach (age[index]) begin
                age[index]++;
            end

            if (age.size() != 0 && age[0] == READ_LATENCY) begin
                address = pending.pop_front();
                void'(age.pop_front());

                if (rd_data !== reference[address]) begin
                    if (errors < REPORT_LIMIT) begin
                        $display("word %0d reads %08h, expected %08h", address, rd_data, reference[address]);
                    end
                    errors++;
                end
            end
        end

        rd_en = 1'b0;
    endtask

    // Words offered back to back from the cycle of the start pulse
    task automatic capture_burst(input int words, input logic [31:0] tag);
        smp_valid = 1'b1;
        smp_data = tag ^ 32'hFFFF_FFFF;
        @(negedge clk);

        start = 1'b1;

        for (int word = 0; word < words; word++) begin
            smp_data = tag + word;

            if (word < WORDS) begin
                reference[word] = tag + word;
            end

            @(negedge clk);
            start = 1'b0;
        end

        smp_valid = 1'b0;
        repeat (8) @(negedge clk);
    endtask

    initial begin
        int accepted;
        int writes_so_far;

        // Reset
        repeat (3) @(negedge clk);

        if (smp_ready !== 1'b0) begin
            $display("smp_ready high in reset");
            errors++;
        end

        rst_n = 1'b1;
        @(negedge clk);

        if (smp_ready !== 1'b1) begin
            $display("smp_ready low after reset");
            errors++;
        end

        // Words outside a capture
        smp_valid = 1'b1;

        for (int word = 0; word < 40; word++) begin
            smp_data = 32'hDEAD_0000 + word;
            @(negedge clk);
        end

        smp_valid = 1'b0;
        repeat (4) @(negedge clk);

        if (writes != 0 || done_count != 0) begin
            $display("%0d writes and %0d done pulses without a capture", writes, done_count);
            errors++;
        end

        check("no capture, words discarded");

        // 1,030 back-to-back words
        capture_burst(1030, 32'h1000_0000);

        if (writes != WORDS || done_count != 1) begin
            $display("%0d writes and %0d done pulses for one capture", writes, done_count);
            errors++;
        end

        read_back(1);
        check("1,030 words offered, 1,024 stored, word 0 intact");

        // Words after the capture are dropped
        writes_so_far = writes;
        smp_valid = 1'b1;

        for (int word = 0; word < 100; word++) begin
            smp_data = 32'hBAD0_0000 + word;
            @(negedge clk);
        end

        smp_valid = 1'b0;
        repeat (4) @(negedge clk);

        if (writes != writes_so_far) begin
            $display("%0d writes after the capture ended", writes - writes_so_far);
            errors++;
        end

        read_back(8);
        check("words after the capture discarded, reads every 8 cycles");

        // Irregular valid
        writes = 0;
        done_count = 0;
        accepted = 0;
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;

        while (accepted < WORDS + 20) begin
            smp_valid = ($urandom_range(0, 2) == 0);
            smp_data = $urandom;

            if (smp_valid) begin
                if (accepted < WORDS) begin
                    reference[accepted] = smp_data;
                end
                accepted++;
            end

            @(negedge clk);
        end

        smp_valid = 1'b0;
        repeat (8) @(negedge clk);

        if (writes != WORDS || done_count != 1) begin
            $display("%0d writes and %0d done pulses for an irregular capture", writes, done_count);
            errors++;
        end

        read_back(3);
        check("irregular valid, reads every 3 cycles");

        // Reset in the middle of a capture
        writes = 0;
        done_count = 0;
        @(negedge clk);
        start = 1'b1;
        smp_valid = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (300) @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);

        if (smp_ready !== 1'b0) begin
            $display("smp_ready high in reset");
            errors++;
        end

        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        repeat (2000) @(negedge clk);
        smp_valid = 1'b0;

        if (done_count != 0 || writes > 302) begin
            $display("capture went on after reset: %0d writes, %0d done pulses", writes, done_count);
            errors++;
        end

        writes = 0;
        capture_burst(WORDS, 32'h2000_0000);

        if (writes != WORDS || done_count != 1) begin
            $display("%0d writes and %0d done pulses after a reset", writes, done_count);
            errors++;
        end

        read_back(1);
        check("reset mid-capture, then a new capture");

        $display("capture: %0d passed, %0d failed", passed, failed);

        if (failed != 0 || passed == 0) begin
            $fatal(1, "capture unit test failed");
        end

        $finish;
    end

    initial begin
        #5ms;
        $fatal(1, "capture unit test timed out");
    end

endmodule
