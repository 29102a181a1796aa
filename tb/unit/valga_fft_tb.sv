// Unit testbench of the FFT against the reference model's vectors
`timescale 1ns/1ps

module valga_fft_tb;

    localparam int POINTS = 2048;
    localparam int FRAMES = 10;
    localparam int FIRST_RUN_FRAMES = 8;
    localparam int SAMPLES = FRAMES * POINTS;
    localparam int REPORT_LIMIT = 10;
    // Idle cycles between start and the first sample of each run
    localparam int START_GAP_FIRST = 5;
    localparam int START_GAP_SECOND = 0;
    localparam int FLUSH_CYCLES = 2500;

    logic               clk = 1'b0;
    logic               rst_n = 1'b1;
    logic               start = 1'b0;
    logic               in_valid = 1'b0;
    logic signed [2:0]  in_re = '0;
    logic signed [2:0]  in_im = '0;
    logic               out_valid;
    logic signed [14:0] out_re;
    logic signed [14:0] out_im;

    logic [5:0]  inputs [SAMPLES];
    logic [29:0] expected [SAMPLES];

    always #6.1035 clk = ~clk;

    valga_fft #(
        .FFT_POINTS (POINTS)
    ) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (start),
        .in_valid  (in_valid),
        .in_re     (in_re),
        .in_im     (in_im),
        .out_valid (out_valid),
        .out_re    (out_re),
        .out_im    (out_im)
    );

    // Cycle count and checker
    int cycle = 0;
    int first_input_cycle = -1;
    int first_output_cycle = -1;
    int received = 0;
    int run_end = 0;
    int errors = 0;
    logic previous_valid = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (rst_n && $isunknown(out_valid)) begin
            errors++;
            $display("cycle %0d: out_valid unknown", cycle);
        end

        if (in_valid === 1'b1 && first_input_cycle < 0) begin
            first_input_cycle = cycle;
        end

        if (out_valid === 1'b1) begin
            if (first_output_cycle < 0) begin
                first_output_cycle = cycle;
            end
            if (received >= run_end) begin
                errors++;
                if (errors <= REPORT_LIMIT) begin
                    $display("cycle %0d: output %0d beyond the %0d expected", cycle, received, run_end);
                end
            end else if ({out_re, out_im} !== expected[received]) begin
                errors++;
                if (errors <= REPORT_LIMIT) begin
                    $display("frame %0d position %0d: got (%0d, %0d), expected (%0d, %0d)",
                             received / POINTS, received % POINTS, out_re, out_im,
                             $signed(expected[received][29:15]), $signed(expected[received][14:0]));
                end
            end
            received++;
        end else if (previous_valid && received != run_end) begin
            errors++;
            $display("cycle %0d: out_valid fell after %0d outputs, expected %0d", cycle, received, run_end);
        end

        previous_valid = out_valid === 1'b1;
    end

    task automatic run(input int first_frame, input int frame_count, input int gap);
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (gap) @(negedge clk);

        received = first_frame * POINTS;
        run_end = (first_frame + frame_count) * POINTS;
        first_input_cycle = -1;
        first_output_cycle = -1;

        for (int n = first_frame * POINTS; n < run_end; n++) begin
            in_valid = 1'b1;
            in_re = inputs[n][5:3];
            in_im = inputs[n][2:0];
            @(negedge clk);
        end

        in_valid = 1'b0;
        in_re = 'x;
        in_im = 'x;
        repeat (FLUSH_CYCLES) @(negedge clk);

        if (received != run_end) begin
            errors++;
            $display("run from frame %0d: %0d outputs, expected %0d", first_frame, received - first_frame * POINTS,
                     frame_count * POINTS);
        end

        $display("run from frame %0d: %0d frames, first out_valid %0d cycles after the first in_valid",
                 first_frame, frame_count, first_output_cycle - first_input_cycle);
    endtask

    initial begin
        string folder;
        int handle;

        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "no +vectors=FOLDER given");
        end

        foreach (expected[n]) begin
            inputs[n] = 'x;
            expected[n] = 'x;
        end

        handle = $fopen({folder, "/input.hex"}, "r");
        if (handle == 0) begin
            $fatal(1, "cannot open %s/input.hex", folder);
        end
        $fclose(handle);
        handle = $fopen({folder, "/expected.hex"}, "r");
        if (handle == 0) begin
            $fatal(1, "cannot open %s/expected.hex", folder);
        end
        $fclose(handle);

        $readmemh({folder, "/input.hex"}, inputs);
        $readmemh({folder, "/expected.hex"}, expected);

        if ($isunknown(inputs[SAMPLES-1]) || $isunknown(expected[SAMPLES-1])) begin
            $fatal(1, "vector files are shorter than %0d samples", SAMPLES);
        end

        #1 rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        run(0, FIRST_RUN_FRAMES, START_GAP_FIRST);
        run(FIRST_RUN_FRAMES, FRAMES - FIRST_RUN_FRAMES, START_GAP_SECOND);

        $display("fft: %0d outputs checked, %0d errors", received, errors);

        if (errors != 0 || received != SAMPLES) begin
            $fatal(1, "fft unit test failed");
        end

        $finish;
    end

    initial begin
        #2ms;
        $fatal(1, "fft unit test timed out");
    end

endmodule
