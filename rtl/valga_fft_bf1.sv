// Single-delay-feedback radix-2 butterfly. While select is low the input goes into the delay and the
// delay output, the differences of the previous block, goes out. While select is high the input meets
// its partner from the delay: the sum goes out and the difference goes back into the delay. The delay
// itself lies outside, from delay_in (registered here) to delay_out, and must add up to the stage
// delay with delay_in counted as its first register.
module valga_fft_bf1 #(
    parameter int INPUT_WIDTH = 3,
    parameter int OUTPUT_WIDTH = 4
) (
    input  logic                           clk,
    input  logic                           select,
    input  logic signed [INPUT_WIDTH-1:0]  in_re,
    input  logic signed [INPUT_WIDTH-1:0]  in_im,
    input  logic [2*OUTPUT_WIDTH-1:0]      delay_out,
    output logic [2*OUTPUT_WIDTH-1:0]      delay_in,
    output logic signed [OUTPUT_WIDTH-1:0] out_re,
    output logic signed [OUTPUT_WIDTH-1:0] out_im
);

    logic [OUTPUT_WIDTH-1:0] input_re;
    logic [OUTPUT_WIDTH-1:0] input_im;
    logic [OUTPUT_WIDTH-1:0] held_re;
    logic [OUTPUT_WIDTH-1:0] held_im;
    logic [OUTPUT_WIDTH-1:0] sum_re;
    logic [OUTPUT_WIDTH-1:0] sum_im;
    logic [OUTPUT_WIDTH:0]   difference_re;
    logic [OUTPUT_WIDTH:0]   difference_im;

    assign input_re = OUTPUT_WIDTH'(in_re);
    assign input_im = OUTPUT_WIDTH'(in_im);
    assign held_re = delay_out[2*OUTPUT_WIDTH-1:OUTPUT_WIDTH];
    assign held_im = delay_out[OUTPUT_WIDTH-1:0];

    // Sums
    valga_prefix_adder #(
        .WIDTH (OUTPUT_WIDTH)
    ) u_sum_re (
        .a   (held_re),
        .b   (input_re),
        .sum (sum_re)
    );

    valga_prefix_adder #(
        .WIDTH (OUTPUT_WIDTH)
    ) u_sum_im (
        .a   (held_im),
        .b   (input_im),
        .sum (sum_im)
    );

    // Differences
    // A one-bit extension with both low bits set gives the carry-in of the subtraction.
    valga_prefix_adder #(
        .WIDTH (OUTPUT_WIDTH + 1)
    ) u_difference_re (
        .a   ({held_re, 1'b1}),
        .b   ({~input_re, 1'b1}),
        .sum (difference_re)
    );

    valga_prefix_adder #(
        .WIDTH (OUTPUT_WIDTH + 1)
    ) u_difference_im (
        .a   ({held_im, 1'b1}),
        .b   ({~input_im, 1'b1}),
        .sum (difference_im)
    );

    // Output and feedback registers
    always_ff @(posedge clk) begin
        if (select) begin
            out_re <= sum_re;
            out_im <= sum_im;
            delay_in <= {difference_re[OUTPUT_WIDTH:1], difference_im[OUTPUT_WIDTH:1]};
        end else begin
            out_re <= held_re;
            out_im <= held_im;
            delay_in <= {input_re, input_im};
        end
    end

endmodule
