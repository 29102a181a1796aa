// Unsigned a > b as a tree of greater and equal pairs
module valga_greater #(
    parameter int WIDTH = 24
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic             greater
);

    localparam int LEVELS = $clog2(WIDTH);
    localparam int SPAN = 1 << LEVELS;

    logic [SPAN-1:0] level_greater [LEVELS+1];
    logic [SPAN-1:0] level_equal [LEVELS+1];

    // Bit pairs
    for (genvar i = 0; i < SPAN; i++) begin : gen_bit
        if (i < WIDTH) begin : gen_used
            assign level_greater[0][i] = a[i] & ~b[i];
            assign level_equal[0][i] = ~(a[i] ^ b[i]);
        end else begin : gen_pad
            assign level_greater[0][i] = 1'b0;
            assign level_equal[0][i] = 1'b1;
        end
    end

    // Upper half decides unless equal
    for (genvar l = 0; l < LEVELS; l++) begin : gen_level
        for (genvar j = 0; j < SPAN; j++) begin : gen_node
            if (j < (SPAN >> (l + 1))) begin : gen_pair
                assign level_greater[l+1][j] = level_greater[l][2*j+1] | (level_equal[l][2*j+1] & level_greater[l][2*j]);
                assign level_equal[l+1][j] = level_equal[l][2*j+1] & level_equal[l][2*j];
            end else begin : gen_unused
                assign level_greater[l+1][j] = 1'b0;
                assign level_equal[l+1][j] = 1'b1;
            end
        end
    end

    assign greater = level_greater[LEVELS][0];

endmodule
