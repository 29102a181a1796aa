// Second butterfly of a radix-2 squared pair. A register stage in front of the butterfly applies the
// trivial twiddle -j to the last quarter of each block (rotate high), so the butterfly loop keeps
// its single adder level.
module valga_fft_bf2 #(
    parameter int INPUT_WIDTH = 4
) (
    input  logic                          clk,
    input  logic                          rotate,
    input  logic                          select,
    input  logic signed [INPUT_WIDTH-1:0] in_re,
    input  logic signed [INPUT_WIDTH-1:0] in_im,
    input  logic [2*INPUT_WIDTH+1:0]      delay_out,
    output logic [2*INPUT_WIDTH+1:0]      delay_in,
    output logic signed [INPUT_WIDTH:0]   out_re,
    output logic signed [INPUT_WIDTH:0]   out_im
);

    logic [INPUT_WIDTH:0]        negated_re;
    logic signed [INPUT_WIDTH:0] rotated_re;
    logic signed [INPUT_WIDTH:0] rotated_im;
    logic                        select_delayed;

    // Multiply by -j
    valga_prefix_adder #(
        .WIDTH (INPUT_WIDTH + 1)
    ) u_negate (
        .a   (~(INPUT_WIDTH + 1)'(in_re)),
        .b   ((INPUT_WIDTH + 1)'(1)),
        .sum (negated_re)
    );

    always_ff @(posedge clk) begin
        if (rotate) begin
            rotated_re <= (INPUT_WIDTH + 1)'(in_im);
            rotated_im <= negated_re;
        end else begin
            rotated_re <= (INPUT_WIDTH + 1)'(in_re);
            rotated_im <= (INPUT_WIDTH + 1)'(in_im);
        end
        select_delayed <= select;
    end

    // Butterfly
    valga_fft_bf1 #(
        .INPUT_WIDTH  (INPUT_WIDTH + 1),
        .OUTPUT_WIDTH (INPUT_WIDTH + 1)
    ) u_butterfly (
        .clk       (clk),
        .select    (select_delayed),
        .in_re     (rotated_re),
        .in_im     (rotated_im),
        .delay_out (delay_out),
        .delay_in  (delay_in),
        .out_re    (out_re),
        .out_im    (out_im)
    );

endmodule
