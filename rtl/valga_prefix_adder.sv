// Sklansky parallel-prefix adder, sum modulo 2^WIDTH
module valga_prefix_adder #(
    parameter int WIDTH = 16
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic [WIDTH-1:0] sum
);

    localparam int LEVELS = $clog2(WIDTH);

    logic [LEVELS:0][WIDTH-1:0] generate_bits;
    logic [LEVELS:0][WIDTH-1:0] propagate_bits;
    logic [WIDTH-1:0]           half_sum;

    // Bit generate and propagate
    assign generate_bits[0] = a & b;
    assign propagate_bits[0] = a ^ b;
    assign half_sum = a ^ b;

    // Prefix tree
    for (genvar l = 0; l < LEVELS; l++) begin : gen_level
        for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
            if (((i >> l) & 1) == 1) begin : gen_combine
                localparam int LOWER = ((i >> l) << l) - 1;
                assign generate_bits[l+1][i] = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][LOWER]);
                assign propagate_bits[l+1][i] = propagate_bits[l][i] & propagate_bits[l][LOWER];
            end else begin : gen_pass
                assign generate_bits[l+1][i] = generate_bits[l][i];
                assign propagate_bits[l+1][i] = propagate_bits[l][i];
            end
        end
    end

    // Sum bits
    assign sum[0] = half_sum[0];
    for (genvar i = 1; i < WIDTH; i++) begin : gen_sum
        assign sum[i] = half_sum[i] ^ generate_bits[LEVELS][i-1];
    end

endmodule
