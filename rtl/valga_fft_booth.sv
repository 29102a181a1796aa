// Radix-4 Booth partial products of a data part times a coefficient magnitude, negated when flip is set.
// Each row carries its sign as an inverted top bit, so the sign extension becomes a constant
// that the caller adds once. The +1 of a negated row k sits at bit 2k of row k + 1, and the one of the
// last row goes out as last_negate.
module valga_fft_booth #(
    parameter int DATA_WIDTH = 5,
    parameter int TREE_WIDTH = 16
) (
    input  logic signed [DATA_WIDTH-1:0] data,
    input  logic [10:0]                  magnitude,
    input  logic                         flip,
    output logic [5:0][TREE_WIDTH-1:0]   rows,
    output logic                         last_negate
);

    localparam int DIGITS = 6;
    localparam int PRODUCT_WIDTH = DATA_WIDTH + 1;

    logic [12:0]                          recode_bits;
    logic [PRODUCT_WIDTH-1:0]             single;
    logic [PRODUCT_WIDTH-1:0]             double;
    logic [DIGITS-1:0]                    negate;
    logic [DIGITS-1:0][TREE_WIDTH-1:0]    shifted;

    assign recode_bits = {1'b0, magnitude, 1'b0};
    assign single = PRODUCT_WIDTH'(data);
    assign double = {data, 1'b0};

    for (genvar k = 0; k < DIGITS; k++) begin : gen_digit
        logic [2:0]               triplet;
        logic                     one;
        logic                     two;
        logic [PRODUCT_WIDTH-1:0] selected;
        logic [PRODUCT_WIDTH-1:0] partial;

        // Digit recoding
        assign triplet = recode_bits[2*k+2:2*k];
        assign one = triplet[1] ^ triplet[0];
        assign two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
        assign negate[k] = (triplet[2] ^ flip) & (one | two);

        // Partial product
        assign selected = ({PRODUCT_WIDTH{one}} & single) | ({PRODUCT_WIDTH{two}} & double);
        assign partial = selected ^ {PRODUCT_WIDTH{negate[k]}};
        assign shifted[k] = TREE_WIDTH'({~partial[PRODUCT_WIDTH-1], partial[PRODUCT_WIDTH-2:0]}) << (2 * k);

        if (k == 0) begin : gen_first
            assign rows[k] = shifted[k];
        end else begin : gen_next
            assign rows[k] = shifted[k] | (TREE_WIDTH'(negate[k-1]) << (2 * k - 2));
        end
    end

    assign last_negate = negate[DIGITS-1];

endmodule
