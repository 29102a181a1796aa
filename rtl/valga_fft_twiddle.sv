// Twiddle multiplier of one stage pair: (a, b) times (c, s) rounded as ((a c - b s + 512) >> 10,
// (a s + b c + 512) >> 10). The input and the coefficient are registered together, the Booth products
// and the rounding constant of each part are reduced to carry-save form and registered, and a prefix
// adder feeds the output register. Only the low OUTPUT_WIDTH + 10 bits are formed, because the result
// fits OUTPUT_WIDTH bits after the shift.
module valga_fft_twiddle #(
    parameter int BLOCK = 2048,
    parameter int INPUT_WIDTH = 5,
    parameter int OUTPUT_WIDTH = 6
) (
    input  logic                           clk,
    // Position of the sample that arrives on the next cycle
    input  logic [$clog2(BLOCK)-1:0]       position,
    input  logic signed [INPUT_WIDTH-1:0]  in_re,
    input  logic signed [INPUT_WIDTH-1:0]  in_im,
    output logic signed [OUTPUT_WIDTH-1:0] out_re,
    output logic signed [OUTPUT_WIDTH-1:0] out_im
);

    localparam int TREE_WIDTH = OUTPUT_WIDTH + 10;
    localparam int PRODUCT_WIDTH = INPUT_WIDTH + 1;
    localparam int ROWS = 13;

    // Rounding and the sign-extension constants of the twelve Booth rows
    localparam logic [TREE_WIDTH-1:0] OFFSET = TREE_WIDTH'(512 - 1365 * (1 << PRODUCT_WIDTH));
    localparam logic [TREE_WIDTH-1:0] OFFSET_LOW = OFFSET & TREE_WIDTH'((1 << PRODUCT_WIDTH) - 1);
    localparam logic [TREE_WIDTH-1:0] OFFSET_HIGH = OFFSET & ~OFFSET_LOW;

    // Coefficient
    logic [10:0] cos_magnitude;
    logic        cos_negative;
    logic [10:0] sin_magnitude;
    logic        sin_negative;

    valga_fft_twiddle_rom #(
        .BLOCK (BLOCK)
    ) u_rom (
        .clk           (clk),
        .position      (position),
        .cos_magnitude (cos_magnitude),
        .cos_negative  (cos_negative),
        .sin_magnitude (sin_magnitude),
        .sin_negative  (sin_negative)
    );

    // Input register
    logic signed [INPUT_WIDTH-1:0] a;
    logic signed [INPUT_WIDTH-1:0] b;

    always_ff @(posedge clk) begin
        a <= in_re;
        b <= in_im;
    end

    // Partial products
    logic [5:0][TREE_WIDTH-1:0] rows_ac;
    logic [5:0][TREE_WIDTH-1:0] rows_bs;
    logic [5:0][TREE_WIDTH-1:0] rows_as;
    logic [5:0][TREE_WIDTH-1:0] rows_bc;
    logic                       negate_ac;
    logic                       negate_bs;
    logic                       negate_as;
    logic                       negate_bc;

    valga_fft_booth #(
        .DATA_WIDTH (INPUT_WIDTH),
        .TREE_WIDTH (TREE_WIDTH)
    ) u_booth_ac (
        .data        (a),
        .magnitude   (cos_magnitude),
        .flip        (cos_negative),
        .rows        (rows_ac),
        .last_negate (negate_ac)
    );

    valga_fft_booth #(
        .DATA_WIDTH (INPUT_WIDTH),
        .TREE_WIDTH (TREE_WIDTH)
    ) u_booth_bs (
        .data        (b),
        .magnitude   (sin_magnitude),
        .flip        (~sin_negative),
        .rows        (rows_bs),
        .last_negate (negate_bs)
    );

    valga_fft_booth #(
        .DATA_WIDTH (INPUT_WIDTH),
        .TREE_WIDTH (TREE_WIDTH)
    ) u_booth_as (
        .data        (a),
        .magnitude   (sin_magnitude),
        .flip        (sin_negative),
        .rows        (rows_as),
        .last_negate (negate_as)
    );

    valga_fft_booth #(
        .DATA_WIDTH (INPUT_WIDTH),
        .TREE_WIDTH (TREE_WIDTH)
    ) u_booth_bc (
        .data        (b),
        .magnitude   (cos_magnitude),
        .flip        (cos_negative),
        .rows        (rows_bc),
        .last_negate (negate_bc)
    );

    // Addends
    // The constant fills bits that the first and last rows leave free, and the +1 of both last
    // rows at bit 10 is added in a half adder, so thirteen rows remain.
    logic [ROWS-1:0][TREE_WIDTH-1:0] addends_re;
    logic [ROWS-1:0][TREE_WIDTH-1:0] addends_im;

    assign addends_re[0] = rows_ac[0] | OFFSET_HIGH;
    assign addends_re[4:1] = rows_ac[4:1];
    assign addends_re[5] = rows_ac[5] | OFFSET_LOW;
    assign addends_re[11:6] = rows_bs;
    assign addends_re[12] = TREE_WIDTH'({negate_ac & negate_bs, negate_ac ^ negate_bs}) << 10;

    assign addends_im[0] = rows_as[0] | OFFSET_HIGH;
    assign addends_im[4:1] = rows_as[4:1];
    assign addends_im[5] = rows_as[5] | OFFSET_LOW;
    assign addends_im[11:6] = rows_bc;
    assign addends_im[12] = TREE_WIDTH'({negate_as & negate_bc, negate_as ^ negate_bc}) << 10;

    // Carry-save trees
    logic [TREE_WIDTH-1:0] tree_sum_re;
    logic [TREE_WIDTH-1:0] tree_carry_re;
    logic [TREE_WIDTH-1:0] tree_sum_im;
    logic [TREE_WIDTH-1:0] tree_carry_im;

    valga_fft_csa_tree #(
        .ROWS  (ROWS),
        .WIDTH (TREE_WIDTH)
    ) u_tree_re (
        .addends (addends_re),
        .sum     (tree_sum_re),
        .carry   (tree_carry_re)
    );

    valga_fft_csa_tree #(
        .ROWS  (ROWS),
        .WIDTH (TREE_WIDTH)
    ) u_tree_im (
        .addends (addends_im),
        .sum     (tree_sum_im),
        .carry   (tree_carry_im)
    );

    logic [TREE_WIDTH-1:0] sum_re;
    logic [TREE_WIDTH-1:0] carry_re;
    logic [TREE_WIDTH-1:0] sum_im;
    logic [TREE_WIDTH-1:0] carry_im;

    always_ff @(posedge clk) begin
        sum_re <= tree_sum_re;
        carry_re <= tree_carry_re;
        sum_im <= tree_sum_im;
        carry_im <= tree_carry_im;
    end

    // Final addition
    logic [TREE_WIDTH-1:0] total_re;
    logic [TREE_WIDTH-1:0] total_im;

    valga_prefix_adder #(
        .WIDTH (TREE_WIDTH)
    ) u_adder_re (
        .a   (sum_re),
        .b   (carry_re),
        .sum (total_re)
    );

    valga_prefix_adder #(
        .WIDTH (TREE_WIDTH)
    ) u_adder_im (
        .a   (sum_im),
        .b   (carry_im),
        .sum (total_im)
    );

    always_ff @(posedge clk) begin
        out_re <= total_re[TREE_WIDTH-1:10];
        out_im <= total_im[TREE_WIDTH-1:10];
    end

endmodule
