// Unit testbench of valga_wipeoff, reading its snapshot through valga_capture
`timescale 1ns/1ps

module valga_wipeoff_tb;

    localparam int WORDS = 1024;
    localparam int PAIRS = 8192;
    localparam int START_LATENCY = 518;
    localparam int MAX_CASES = 8;
    localparam int MAX_SAMPLES = 16 * PAIRS;
    localparam int REPORT_LIMIT = 10;
    localparam logic [19:0] END_OF_CASES = 20'hFFFFF;
    localparam logic [6:0] END_OF_SAMPLES = 7'h40;

    logic              clk = 1'b0;
    logic              rst_n = 1'b0;
    logic              smp_valid = 1'b0;
    logic              smp_ready;
    logic [31:0]       smp_data = '0;
    logic              capture_start = 1'b0;
    logic              capture_done;
    logic              search_start = 1'b0;
    logic [9:0]        first = '0;
    logic [9:0]        count = '0;
    logic              rd_en;
    logic [9:0]        rd_addr;
    logic [31:0]       rd_data;
    logic              z_valid;
    logic signed [2:0] z_re;
    logic signed [2:0] z_im;

    logic [31:0] snapshot [WORDS];
    logic [19:0] cases [MAX_CASES];
    logic [6:0]  expected [MAX_SAMPLES];

    int passed = 0;
    int failed = 0;

    always #6.1035 clk = ~clk;

    valga_capture u_capture (
        .clk       (clk),
        .rst_n     (rst_n),
        .smp_valid (smp_valid),
        .smp_ready (smp_ready),
        .smp_data  (smp_data),
        .start     (capture_start),
        .done      (capture_done),
        .rd_en     (rd_en),
        .rd_addr   (rd_addr),
        .rd_data   (rd_data)
    );

    valga_wipeoff dut (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (search_start),
        .first   (first),
        .count   (count),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (rd_data),
        .z_valid (z_valid),
        .z_re    (z_re),
        .z_im    (z_im)
    );

    // Load the snapshot through the sample bus
    task automatic load_snapshot();
        @(negedge clk);
        capture_start = 1'b1;
        @(negedge clk);
        capture_start = 1'b0;

        for (int word = 0; word < WORDS; word++) begin
            smp_valid = 1'b1;
            smp_data = snapshot[word];
            @(negedge clk);
        end

        smp_valid = 1'b0;

        repeat (4) @(negedge clk);
    endtask

    // One search, checked sample by sample
    task automatic run_case(input int index, inout int base);
        int latency;
        int samples;
        int errors;
        logic [6:0] got;

        first = cases[index][19:10];
        count = cases[index][9:0];
        samples = (int'(count) + 1) * PAIRS;
        errors = 0;

        @(negedge clk);
        search_start = 1'b1;
        @(negedge clk);
        search_start = 1'b0;
        latency = 1;

        while (!z_valid && latency < 4 * START_LATENCY) begin
            @(negedge clk);
            latency++;
        end

        if (latency != START_LATENCY) begin
            $display("case %0d: first z_valid after %0d cycles, expected %0d", index, latency, START_LATENCY);
            errors++;
        end

        for (int sample = 0; sample < samples; sample++) begin
            got = {1'b0, z_re, z_im};

            if (!z_valid || got !== expected[base + sample]) begin
                if (errors < REPORT_LIMIT) begin
                    $display("case %0d (first %0d, count %0d): sample %0d of hypothesis %0d valid %b got %02h expected %02h",
                             index, first, count, sample % PAIRS, sample / PAIRS, z_valid, got,
                             expected[base + sample]);
                end
                errors++;
            end

            @(negedge clk);
        end

        repeat (16) begin
            if (z_valid) begin
                $display("case %0d: z_valid still high after %0d samples", index, samples);
                errors++;
            end
            @(negedge clk);
        end

        base += samples;

        if (errors == 0) begin
            $display("case %0d (first %0d, count %0d): %0d samples match", index, first, count, samples);
            passed++;
        end else begin
            $display("case %0d (first %0d, count %0d): %0d errors", index, first, count, errors);
            failed++;
        end
    endtask

    task automatic read_vectors(input string path, output logic ok);
        int handle;

        handle = $fopen(path, "r");
        ok = handle != 0;

        if (ok) begin
            $fclose(handle);
        end else begin
            $display("cannot open %s", path);
        end
    endtask

    initial begin
        string folder;
        int base;
        int index;
        logic ok_snapshot;
        logic ok_cases;
        logic ok_expected;

        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "no +vectors=FOLDER given");
        end

        read_vectors({folder, "/snapshot.hex"}, ok_snapshot);
        read_vectors({folder, "/cases.hex"}, ok_cases);
        read_vectors({folder, "/expected.hex"}, ok_expected);

        if (!(ok_snapshot && ok_cases && ok_expected)) begin
            $fatal(1, "vectors missing in %s", folder);
        end

        $readmemh({folder, "/snapshot.hex"}, snapshot);
        $readmemh({folder, "/cases.hex"}, cases);
        $readmemh({folder, "/expected.hex"}, expected);

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        load_snapshot();

        base = 0;
        index = 0;

        while (index < MAX_CASES && cases[index] !== END_OF_CASES) begin
            run_case(index, base);
            index++;
        end

        if (index == MAX_CASES || expected[base] !== END_OF_SAMPLES) begin
            $display("vector files do not end where the cases do");
            failed++;
        end

        $display("wipeoff: %0d passed, %0d failed", passed, failed);

        if (failed != 0 || passed == 0) begin
            $fatal(1, "wipeoff unit test failed");
        end

        $finish;
    end

    initial begin
        #20ms;
        $fatal(1, "wipeoff unit test timed out");
    end

endmodule
