// Twiddle coefficients of one stage pair, two register stages deep. The exponent i (2 b1 + b0) is
// scaled to a 2,048-point angle and folded onto the first octant, whose table holds the magnitudes.
// The octant then swaps them and sets the signs of c and s. The position input must lead the
// sample that uses the coefficient by one cycle.
module valga_fft_twiddle_rom #(
    parameter int BLOCK = 2048
) (
    input  logic                     clk,
    input  logic [$clog2(BLOCK)-1:0] position,
    output logic [10:0]              cos_magnitude,
    output logic                     cos_negative,
    output logic [10:0]              sin_magnitude,
    output logic                     sin_negative
);

    localparam int BLOCK_BITS = $clog2(BLOCK);
    localparam int QUARTER_BITS = BLOCK_BITS - 2;
    localparam int SCALE_BITS = 11 - BLOCK_BITS;

    // Exponent
    logic [QUARTER_BITS-1:0] index;
    logic                    b1;
    logic                    b0;
    logic [BLOCK_BITS-1:0]   single;
    logic [BLOCK_BITS-1:0]   double;
    logic [BLOCK_BITS-1:0]   triple;
    logic [BLOCK_BITS-1:0]   exponent;
    logic [10:0]             angle;

    assign index = position[QUARTER_BITS-1:0];
    assign b1 = position[QUARTER_BITS];
    assign b0 = position[QUARTER_BITS+1];
    assign single = BLOCK_BITS'(index);
    assign double = BLOCK_BITS'({index, 1'b0});

    valga_prefix_adder #(
        .WIDTH (BLOCK_BITS)
    ) u_triple (
        .a   (single),
        .b   (double),
        .sum (triple)
    );

    always_comb begin
        case ({b1, b0})
            2'b00: exponent = '0;
            2'b01: exponent = single;
            2'b10: exponent = double;
            default: exponent = triple;
        endcase
    end

    assign angle = 11'(exponent) << SCALE_BITS;

    // Octant fold
    logic [2:0] octant;
    logic [7:0] offset;
    logic [8:0] mirrored;

    assign octant = angle[10:8];
    assign offset = angle[7:0];

    valga_prefix_adder #(
        .WIDTH (9)
    ) u_mirror (
        .a   ({1'b0, ~offset}),
        .b   (9'd1),
        .sum (mirrored)
    );

    logic [8:0] folded;

    assign folded = octant[0] ? mirrored : {1'b0, offset};

    // Smaller blocks use every 2^SCALE_BITS-th entry, so only the upper index bits are registered.
    logic [8-SCALE_BITS:0] index_high;
    logic [8:0]            table_index;
    logic                  swap;
    logic                  cos_flip;
    logic                  sin_flip;

    always_ff @(posedge clk) begin
        index_high <= folded[8:SCALE_BITS];
        swap <= octant[0] ^ octant[1];
        cos_flip <= octant[1] ^ octant[2];
        sin_flip <= ~octant[2];
    end

    // First-octant table
    logic [10:0] table_cos;
    logic [10:0] table_sin;

    assign table_index = 9'(index_high) << SCALE_BITS;

    valga_fft_twiddle_table u_table (
        .index         (table_index),
        .cos_magnitude (table_cos),
        .sin_magnitude (table_sin)
    );

    always_ff @(posedge clk) begin
        cos_magnitude <= swap ? table_sin : table_cos;
        sin_magnitude <= swap ? table_cos : table_sin;
        cos_negative <= cos_flip;
        sin_negative <= sin_flip;
    end

endmodule
