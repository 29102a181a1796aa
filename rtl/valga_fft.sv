// Streaming 2,048-point radix-2 squared single-delay-feedback FFT, one complex sample per cycle.
// Five stage pairs (two butterflies and a twiddle multiplier each) and a last butterfly send each
// frame out in bit-reversed bin order, with the four longest delays in SRAM rings and the rest in flops.
// Every stage runs on its own position counter, which start loads and the first sample sets going,
// and from then on the pipeline advances every cycle, so the last frame flushes after in_valid falls.
module valga_fft #(
    parameter int FFT_POINTS = 2048
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic               in_valid,
    input  logic signed [2:0]  in_re,
    input  logic signed [2:0]  in_im,
    output logic               out_valid,
    output logic signed [14:0] out_re,
    output logic signed [14:0] out_im
);

    // Stage delays and pair block sizes
    localparam int D1 = FFT_POINTS / 2;
    localparam int D2 = FFT_POINTS / 4;
    localparam int D3 = FFT_POINTS / 8;
    localparam int D4 = FFT_POINTS / 16;
    localparam int D5 = FFT_POINTS / 32;
    localparam int D6 = FFT_POINTS / 64;
    localparam int D7 = FFT_POINTS / 128;
    localparam int D8 = FFT_POINTS / 256;
    localparam int D9 = FFT_POINTS / 512;
    localparam int D10 = FFT_POINTS / 1024;
    localparam int D11 = FFT_POINTS / 2048;
    localparam int L1 = FFT_POINTS;
    localparam int L2 = FFT_POINTS / 4;
    localparam int L3 = FFT_POINTS / 16;
    localparam int L4 = FFT_POINTS / 64;
    localparam int L5 = FFT_POINTS / 256;

    // Part widths after each step
    localparam int W1 = 4;
    localparam int W2 = 5;
    localparam int T1 = 6;
    localparam int W3 = 7;
    localparam int W4 = 8;
    localparam int T2 = 8;
    localparam int W5 = 9;
    localparam int W6 = 10;
    localparam int T3 = 10;
    localparam int W7 = 11;
    localparam int W8 = 12;
    localparam int T4 = 12;
    localparam int W9 = 13;
    localparam int W10 = 14;
    localparam int T5 = 14;
    localparam int W11 = 15;

    // Cycles from the input registers to each stage input
    // A first butterfly takes its delay plus its output register, a second one also its -j
    // register, and a twiddle multiplier three registers.
    localparam int TWIDDLE_LATENCY = 3;
    localparam int A1 = 0;
    localparam int A2 = A1 + D1 + 1;
    localparam int P1 = A2 + D2 + 2;
    localparam int A3 = P1 + TWIDDLE_LATENCY;
    localparam int A4 = A3 + D3 + 1;
    localparam int P2 = A4 + D4 + 2;
    localparam int A5 = P2 + TWIDDLE_LATENCY;
    localparam int A6 = A5 + D5 + 1;
    localparam int P3 = A6 + D6 + 2;
    localparam int A7 = P3 + TWIDDLE_LATENCY;
    localparam int A8 = A7 + D7 + 1;
    localparam int P4 = A8 + D8 + 2;
    localparam int A9 = P4 + TWIDDLE_LATENCY;
    localparam int A10 = A9 + D9 + 1;
    localparam int P5 = A10 + D10 + 2;
    localparam int A11 = P5 + TWIDDLE_LATENCY;
    localparam int LATENCY = A11 + D11 + 1;
    localparam int LATENCY_BITS = $clog2(LATENCY + 1);

    // Input registers
    logic signed [2:0] sample_re;
    logic signed [2:0] sample_im;
    logic              sample_valid;
    logic              restart;

    always_ff @(posedge clk) begin
        sample_re <= in_re;
        sample_im <= in_im;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            restart <= 1'b0;
        end else begin
            sample_valid <= in_valid;
            restart <= start;
        end
    end

    // Frame start
    logic running;
    logic advance;

    assign advance = (running | sample_valid) & ~restart;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else if (restart) begin
            running <= 1'b0;
        end else if (sample_valid) begin
            running <= 1'b1;
        end
    end

    // Output valid
    // The input is one unbroken run, so out_valid is that run delayed by LATENCY. It rises when
    // the fill count, which starts with the first sample, reaches LATENCY - 1, and falls when the
    // drain count, which starts after the last one, does the same.
    logic [LATENCY_BITS-1:0] fill_count;
    logic [LATENCY_BITS-1:0] drain_count;
    logic [LATENCY_BITS-1:0] fill_next;
    logic [LATENCY_BITS-1:0] drain_next;
    logic                    filled;
    logic                    drained;
    logic                    draining;

    assign filled = fill_count == LATENCY_BITS'(LATENCY - 1);
    assign drained = drain_count == LATENCY_BITS'(LATENCY - 1);
    assign draining = (drain_count != '0) | (running & ~sample_valid);

    valga_prefix_adder #(
        .WIDTH (LATENCY_BITS)
    ) u_fill_increment (
        .a   (fill_count),
        .b   (LATENCY_BITS'(1)),
        .sum (fill_next)
    );

    valga_prefix_adder #(
        .WIDTH (LATENCY_BITS)
    ) u_drain_increment (
        .a   (drain_count),
        .b   (LATENCY_BITS'(1)),
        .sum (drain_next)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_count <= '0;
            drain_count <= '0;
            out_valid <= 1'b0;
        end else if (restart) begin
            fill_count <= '0;
            drain_count <= '0;
            out_valid <= 1'b0;
        end else begin
            if (advance && !filled) begin
                fill_count <= fill_next;
            end
            if (draining && !drained) begin
                drain_count <= drain_next;
            end
            out_valid <= filled & ~drained;
        end
    end

    // Stage 1, delay 1024 in SRAM
    localparam int S1_BITS = $clog2(D1) + 1;
    localparam int S1_WORD = 2 * W1;

    logic [S1_BITS-1:0]   s1_position;
    logic [S1_WORD-1:0]   s1_delay_in;
    logic [S1_WORD-1:0]   s1_delay_out;
    logic [7:0]           s1_read_data;
    logic [9:0]           s1_write_address;
    logic [9:0]           s1_read_address;
    logic signed [W1-1:0] s1_re;
    logic signed [W1-1:0] s1_im;

    valga_fft_counter #(
        .WIDTH (S1_BITS),
        .CLEAR (-A1)
    ) u_s1_position (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (restart),
        .advance (advance),
        .count   (s1_position)
    );

    valga_fft_bf1 #(
        .INPUT_WIDTH  (3),
        .OUTPUT_WIDTH (W1)
    ) u_s1 (
        .clk       (clk),
        .select    (s1_position[S1_BITS-1]),
        .in_re     (sample_re),
        .in_im     (sample_im),
        .delay_out (s1_delay_out),
        .delay_in  (s1_delay_in),
        .out_re    (s1_re),
        .out_im    (s1_im)
    );

    valga_fft_ring_address #(
        .DEPTH        (D1 - 2),
        .ADDRESS_BITS (10)
    ) u_s1_ring (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_address (s1_write_address),
        .read_address  (s1_read_address)
    );

    valga_sram_8x1024 u_delay1024 (
        .clk      (clk),
        .p0_en    (1'b1),
        .p0_we    (1'b1),
        .p0_addr  (s1_write_address),
        .p0_wdata (s1_delay_in),
        .p0_rdata (),
        .p1_en    (1'b1),
        .p1_addr  (s1_read_address),
        .p1_rdata (s1_read_data)
    );

    always_ff @(posedge clk) begin
        s1_delay_out <= s1_read_data[S1_WORD-1:0];
    end

    // Stage 2, delay 512 in SRAM
    localparam int S2_BITS = $clog2(D2) + 2;
    localparam int S2_WORD = 2 * W2;

    logic [S2_BITS-1:0]   s2_position;
    logic [S2_WORD-1:0]   s2_delay_in;
    logic [S2_WORD-1:0]   s2_delay_out;
    logic [31:0]          s2_read_data;
    logic [8:0]           s2_write_address;
    logic [8:0]           s2_read_address;
    logic signed [W2-1:0] s2_re;
    logic signed [W2-1:0] s2_im;

    valga_fft_counter #(
        .WIDTH (S2_BITS),
        .CLEAR (-A2)
    ) u_s2_position (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (restart),
        .advance (advance),
        .count   (s2_position)
    );

    valga_fft_bf2 #(
        .INPUT_WIDTH (W1)
    ) u_s2 (
        .clk       (clk),
        .rotate    (s2_position[S2_BITS-1] & s2_position[S2_BITS-2]),
        .select    (s2_position[S2_BITS-2]),
        .in_re     (s1_re),
        .in_im     (s1_im),
        .delay_out (s2_delay_out),
        .delay_in  (s2_delay_in),
        .out_re    (s2_re),
        .out_im    (s2_im)
    );

    valga_fft_ring_address #(
        .DEPTH        (D2 - 2),
        .ADDRESS_BITS (9)
    ) u_s2_ring (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_address (s2_write_address),
        .read_address  (s2_read_address)
    );

    valga_sram_32x512 u_delay512 (
        .clk      (clk),
        .p0_en    (1'b1),
        .p0_we    (1'b1),
        .p0_addr  (s2_write_address),
        .p0_wdata (32'(s2_delay_in)),
        .p0_rdata (),
        .p1_en    (1'b1),
        .p1_addr  (s2_read_address),
        .p1_rdata (s2_read_data)
    );

    always_ff @(posedge clk) begin
        s2_delay_out <= s2_read_data[S2_WORD-1:0];
    end

    // Twiddle 1
    localparam int P1_BITS = $clog2(L1);

    logic [P1_BITS-1:0]   p1_position;
    logic signed [T1-1:0] p1_re;
    logic signed [T1-1:0] p1_im;

    valga_fft_counter #(
        .WIDTH (P1_BITS),
        .CLEAR (1 - P1)
    ) u_p1_position (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (restart),
        .advance (advance),
        .count   (p1_position)
    );

    valga_fft_twiddle #(
        .BLOCK        (L1),
        .INPUT_WIDTH  (W2),
        .OUTPUT_WIDTH (T1)
    ) u_p1 (
        .clk      (clk),
        .position (p1_position),
        .in_re    (s2_re),
        .in_im    (s2_im),
        .out_re   (p1_re),
        .out_im   (p1_im)
    );

    // Stage 3, delay 256 in SRAM
    localparam int S3_BITS = $clog2(D3) + 1;
    localparam int S3_WORD = 2 * W3;

    logic [S3_BITS-1:0]   s3_position;
    logic [S3_WORD-1:0]   s3_delay_in;
    logic [S3_WORD-1:0]   s3_delay_out;
    logic [31:0]          s3_read_data;
    logic [7:0]           s3_write_address;
    logic [7:0]           s3_read_address;
    logic signed [W3-1:0] s3_re;
    logic signed [W3-1:0] s3_im;

    valga_fft_counter #(
        .WIDTH (S3_BITS),
        .CLEAR (-A3)
    ) u_s3_position (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (restart),
        .advance (advance),
        .count   (s3_position)
    );

    valga_fft_bf1 #(
        .INPUT_WIDTH  (T1),
        .OUTPUT_WIDTH (W3)
    ) u_s3 (
        .clk       (clk),
        .select    (s3_position[S3_BITS-1]),
        .in_re     (p1_re),
        .in_im     (p1_im),
        .delay_out (s3_delay_out),
        .delay_in  (s3_delay_in),
        .out_re    (s3_re),
        .out_im    (s3_im)
    );

    valga_fft_ring_address #(
        .DEPTH        (D3 - 2),
        .ADDRESS_BITS (8)
    ) u_s3_ring (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_address (s3_write_address),
        .read_address  (s3_read_address)
    );

    valga_sram_32x256 u_delay256 (
        .clk      (clk),
        .p0_en    (1'b1),
        .p0_we    (1'b1),
        .p0_addr  (s3_write_address),
        .p0_wdata (32'(s3_delay_in)),
        .p0_rdata (),
        .p1_en    (1'b1),
        .p1_addr  (s3_read_address),
        .p1_rdata (s3_read_data)
    );

    always_ff @(posedge clk) begin
        s3_delay_out <= s3_read_data[S3_WORD-1:0];
    end

    // Stage 4, delay 128 in SRAM
    localparam int S4_BITS = $clog2(D4) + 2;
    localparam int S4_WORD = 2 * W4;

    logic [S4_BITS-1:0]   s4_position;
    logic [S4_WORD-1:0]   s4_delay_in;
    logic [S4_WORD-1:0]   s4_delay_out;
    logic [31:0]          s4_read_data;
    logic [7:0]           s4_write_address;
    logic [7:0]           s4_read_address;
    logic signed [W4-1:0] s4_re;
    logic signed [W4-1:0] s4_im;

    valga_fft_counter #(
        .WIDTH (S4_BITS),
        .CLEAR (-A4)
    ) u_s4_position (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (restart),
        .advance (advance),
        .count   (s4_position)
    );

    valga_fft_bf2 #(
        .INPUT_WIDTH (W3)
    ) u_s4 (
        .clk       (clk),
        .rotate    (s4_position[S4_BITS-1] & s4_position[S4_BITS-2]),
        .select    (s4_position[S4_BITS-2]),
        .in_re     (s3_re),
        .in_im     (s3_im),
        .delay_out (s4_delay_out),
        .delay_in  (s4_delay_in),
        .out_re    (s4_re),
        .out_im    (s4_im)
    );

    valga_fft_ring_address #(
        .DEPTH        (D4 - 2),
        .ADDRESS_BITS (8)
    ) u_s4_ring (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_address (s4_write_address),
        .read_address  (s4_read_address)
    );

    valga_sram_32x256 u_delay128 (
        .clk      (clk),
        .p0_en    (1'b1),
        .p0_we    (1'b1),
        .p0_addr  (s4_write_address),
        .p0_wdata (32'(s4_delay_in)),
        .p0_rdata (),
        .p1_en    (1'b1),
        .p1_addr  (s4_read_address),
        .p1_rdata (s4_read_data)
    );

    always_ff @(posedge clk) begin
        s4_delay_out <= s4_read_data[S4_WORD-1:0];
    end

    // Twiddle 2
    localparam int P2_BITS = $clog2(L2);

    logic [P2_BITS-1:0]   p2_position;
    logic signed [T2-1:0] p2_re;
    logic signed [T2-1:0] p2_im;

    valga_fft_counter #(
        .WIDTH (P2_BITS),
        .CLEAR (1 - P2)
    ) u_p2_position (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (restart),
        .advance (advance),
        .count   (p2_position)
    );

    valga_fft_twiddle #(
        .BLOCK        (L2),
        .INPUT_WIDTH  (W4),
        .OUTPUT_WIDTH (T2)
    ) u_p2 (
        .clk      (clk),
        .position (p2_position),
        .in_re    (s4_re),
        .in_im    (s4_im),
        .out_re   (p2_re),
        .out_im   (p2_im)
    );

    // Stage 5, delay 64 in flops
    localparam int S5_BITS = $clog2(D5) + 1;
    localparam int S5_WORD = 2 * W5;

    logic [S5_BITS-1:0]   s5_position;
    logic [S5_WORD-1:0]   s5_delay_in;
    logic [S5_WORD-1:0]   s5_delay_out;
    logic signed [W5-1:0] s5_re;
    logic signed [W5-1:0] s5_im;

    valga_fft_counter #(
        .WIDTH (S5_BITS),
        .CLEAR (-A5)
    ) u_s5_position (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (restart),
        .advance (advance),
        .count   (s5_position)
    );

    valga_fft_bf1 #(
        .INPUT_WIDTH  (T2),
        .OUTPUT_WIDTH (W5)
    ) u_s5 (
        .clk       (clk),
        .select    (s5_position[S5_BITS-1]),
        .in_re     (p2_re),
        .in_im     (p2_im),
        .delay_out (s5_delay_out),
        .delay_in  (s5_delay_in),
        .out_re    (s5_re),
        .out_im    (s5_im)
    );

    valga_fft_delay_line #(
        .WIDTH (S5_WORD),
        .DEPTH (D5 - 1)
    ) u_s5_delay (
        .clk      (clk),
        .in_data  (s5_delay_in),
        .out_data (s5_delay_out)
    );

    // Stage 6, delay 32 in flops
    localparam int S6_BITS = $clog2(D6) + 2;
    localparam int S6_WORD = 2 * W6;

    logic [S6_BITS-1:0]   s6_position;
    logic [S6_WORD-1:0]   s6_delay_in;
    logic [S6_WORD-1:0]   s6_delay_out;
    logic signed [W6-1:0] s6_re;
    logic signed [W6-1:0] s6_im;

    valga_fft_counter #(
        .WIDTH (S6_BITS),
        .CLEAR (-A6)
    ) u_s6_position (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (restart),
        .advance (advance),
        .count   (s6_position)
    );

    valga_fft_bf2 #(
        .INPUT_WIDTH (W5)
    ) u_s6 (
        .clk       (clk),
        .rotate    (s6_position[S6_BITS-1] & s6_position[S6_BITS-2]),
        .select    (s6_position[S6_BITS-2]),
        .in_re     (s5_re),
        .in_im     (s5_im),
        .delay_out (s6_delay_out),
        .delay_in  (s6_delay_in),
        .out_re    (s6_re),
        .out_im    (s6_im)
    );

    valga_fft_delay_line #(
        .WIDTH (S6_WORD),
        .DEPTH (D6 - 1)
    ) u_s6_delay (
        .clk      (clk),
        .in_data  (s6_delay_in),
        .out_data (s6_delay_out)
    );

    // Twiddle 3
    localparam int P3_BITS = $clog2(L3);

    logic [P3_BITS-1:0]   p3_position;
    logic signed [T3-1:0] p3_re;
    logic signed [T3-1:0] p3_im;

    valga_fft_counter #(
        .WIDTH (P3_BITS),
        .CLEAR (1 - P3)
    ) u_p3_position (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (restart),
        .advance (advance),
        .count   (p3_position)
    );

    valga_fft_twiddle #(
        .BLOCK        (L3),
        .INPUT_WIDTH  (W6),
        .OUTPUT_WIDTH (T3)
    ) u_p3 (
        .clk      (clk),
        .position (p3_position),
        .in_re    (s6_re),
        .in_im    (s6_im),
        .out_re   (p3_re),
        .out_im   (p3_im)
    );

    // Stage 7, delay 16 in flops
    localparam int S7_BITS = $clog2(D7) + 1;
    localparam int S7_WORD = 2 * W7;

    logic [S7_BITS-1:0]   s7_position;
    logic [S7_WORD-1:0]   s7_delay_in;
    logic [S7_WORD-1:0]   s7_delay_out;
    logic signed [W7-1:0] s7_re;
    logic signed [W7-1:0] s7_im;

    valga_fft_counter #(
        .WIDTH (S7_BITS),
        .CLEAR (-A7)
    ) u_s7_position (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (restart),
        .advance (advance),
        .count   (s7_position)
    );

    valga_fft_bf1 #(
        .INPUT_WIDTH  (T3),
        .OUTPUT_WIDTH (W7)
    ) u_s7 (
        .clk       (clk),
        .select    (s7_position[S7_BITS-1]),
        .in_re     (p3_re),
        .in_im     (p3_im),
        .delay_out (s7_delay_out),
        .delay_in  (s7_delay_in),
        .out_re    (s7_re),
        .out_im    (s7_im)
    );

    valga_fft_delay_line #(
        .WIDTH (S7_WORD),
        .DEPTH (D7 - 1)
    ) u_s7_delay (
        .clk      (clk),
        .in_data  (s7_delay_in),
        .out_data (s7_delay_out)
    );

    // Stage 8, delay 8 in flops
    localparam int S8_BITS = $clog2(D8) + 2;
    localparam int S8_WORD = 2 * W8;

    logic [S8_BITS-1:0]   s8_position;
    logic [S8_WORD-1:0]   s8_delay_in;
    logic [S8_WORD-1:0]   s8_delay_out;
    logic signed [W8-1:0] s8_re;
    logic signed [W8-1:0] s8_im;

    valga_fft_counter #(
        .WIDTH (S8_BITS),
        .CLEAR (-A8)
    ) u_s8_position (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (restart),
        .advance (advance),
        .count   (s8_position)
    );

    valga_fft_bf2 #(
        .INPUT_WIDTH (W7)
    ) u_s8 (
        .clk       (clk),
        .rotate    (s8_position[S8_BITS-1] & s8_position[S8_BITS-2]),
        .select    (s8_position[S8_BITS-2]),
        .in_re     (s7_re),
        .in_im     (s7_im),
        .delay_out (s8_delay_out),
        .delay_in  (s8_delay_in),
        .out_re    (s8_re),
        .out_im    (s8_im)
    );

    valga_fft_delay_line #(
        .WIDTH (S8_WORD),
        .DEPTH (D8 - 1)
    ) u_s8_delay (
        .clk      (clk),
        .in_data  (s8_delay_in),
        .out_data (s8_delay_out)
    );

    // Twiddle 4
    localparam int P4_BITS = $clog2(L4);

    logic [P4_BITS-1:0]   p4_position;
    logic signed [T4-1:0] p4_re;
    logic signed [T4-1:0] p4_im;

    valga_fft_counter #(
        .WIDTH (P4_BITS),
        .CLEAR (1 - P4)
    ) u_p4_position (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (restart),
        .advance (advance),
        .count   (p4_position)
    );

    valga_fft_twiddle #(
        .BLOCK        (L4),
        .INPUT_WIDTH  (W8),
        .OUTPUT_WIDTH (T4)
    ) u_p4 (
        .clk      (clk),
        .position (p4_position),
        .in_re    (s8_re),
        .in_im    (s8_im),
        .out_re   (p4_re),
        .out_im   (p4_im)
    );

    // Stage 9, delay 4 in flops
    localparam int S9_BITS = $clog2(D9) + 1;
    localparam int S9_WORD = 2 * W9;

    logic [S9_BITS-1:0]   s9_position;
    logic [S9_WORD-1:0]   s9_delay_in;
    logic [S9_WORD-1:0]   s9_delay_out;
    logic signed [W9-1:0] s9_re;
    logic signed [W9-1:0] s9_im;

    valga_fft_counter #(
        .WIDTH (S9_BITS),
        .CLEAR (-A9)
    ) u_s9_position (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (restart),
        .advance (advance),
        .count   (s9_position)
    );

    valga_fft_bf1 #(
        .INPUT_WIDTH  (T4),
        .OUTPUT_WIDTH (W9)
    ) u_s9 (
        .clk       (clk),
        .select    (s9_position[S9_BITS-1]),
        .in_re     (p4_re),
        .in_im     (p4_im),
        .delay_out (s9_delay_out),
        .delay_in  (s9_delay_in),
        .out_re    (s9_re),
        .out_im    (s9_im)
    );

    valga_fft_delay_line #(
        .WIDTH (S9_WORD),
        .DEPTH (D9 - 1)
    ) u_s9_delay (
        .clk      (clk),
        .in_data  (s9_delay_in),
        .out_data (s9_delay_out)
    );

    // Stage 10, delay 2 in flops
    localparam int S10_BITS = $clog2(D10) + 2;
    localparam int S10_WORD = 2 * W10;

    logic [S10_BITS-1:0]   s10_position;
    logic [S10_WORD-1:0]   s10_delay_in;
    logic [S10_WORD-1:0]   s10_delay_out;
    logic signed [W10-1:0] s10_re;
    logic signed [W10-1:0] s10_im;

    valga_fft_counter #(
        .WIDTH (S10_BITS),
        .CLEAR (-A10)
    ) u_s10_position (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (restart),
        .advance (advance),
        .count   (s10_position)
    );

    valga_fft_bf2 #(
        .INPUT_WIDTH (W9)
    ) u_s10 (
        .clk       (clk),
        .rotate    (s10_position[S10_BITS-1] & s10_position[S10_BITS-2]),
        .select    (s10_position[S10_BITS-2]),
        .in_re     (s9_re),
        .in_im     (s9_im),
        .delay_out (s10_delay_out),
        .delay_in  (s10_delay_in),
        .out_re    (s10_re),
        .out_im    (s10_im)
    );

    valga_fft_delay_line #(
        .WIDTH (S10_WORD),
        .DEPTH (D10 - 1)
    ) u_s10_delay (
        .clk      (clk),
        .in_data  (s10_delay_in),
        .out_data (s10_delay_out)
    );

    // Twiddle 5
    localparam int P5_BITS = $clog2(L5);

    logic [P5_BITS-1:0]   p5_position;
    logic signed [T5-1:0] p5_re;
    logic signed [T5-1:0] p5_im;

    valga_fft_counter #(
        .WIDTH (P5_BITS),
        .CLEAR (1 - P5)
    ) u_p5_position (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (restart),
        .advance (advance),
        .count   (p5_position)
    );

    valga_fft_twiddle #(
        .BLOCK        (L5),
        .INPUT_WIDTH  (W10),
        .OUTPUT_WIDTH (T5)
    ) u_p5 (
        .clk      (clk),
        .position (p5_position),
        .in_re    (s10_re),
        .in_im    (s10_im),
        .out_re   (p5_re),
        .out_im   (p5_im)
    );

    // Stage 11, delay 1 in flops
    localparam int S11_BITS = $clog2(D11) + 1;
    localparam int S11_WORD = 2 * W11;

    logic [S11_BITS-1:0]   s11_position;
    logic [S11_WORD-1:0]   s11_delay_in;
    logic [S11_WORD-1:0]   s11_delay_out;
    logic signed [W11-1:0] s11_re;
    logic signed [W11-1:0] s11_im;

    valga_fft_counter #(
        .WIDTH (S11_BITS),
        .CLEAR (-A11)
    ) u_s11_position (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (restart),
        .advance (advance),
        .count   (s11_position)
    );

    valga_fft_bf1 #(
        .INPUT_WIDTH  (T5),
        .OUTPUT_WIDTH (W11)
    ) u_s11 (
        .clk       (clk),
        .select    (s11_position[S11_BITS-1]),
        .in_re     (p5_re),
        .in_im     (p5_im),
        .delay_out (s11_delay_out),
        .delay_in  (s11_delay_in),
        .out_re    (s11_re),
        .out_im    (s11_im)
    );

    valga_fft_delay_line #(
        .WIDTH (S11_WORD),
        .DEPTH (D11 - 1)
    ) u_s11_delay (
        .clk      (clk),
        .in_data  (s11_delay_in),
        .out_data (s11_delay_out)
    );

    assign out_re = s11_re;
    assign out_im = s11_im;

endmodule
