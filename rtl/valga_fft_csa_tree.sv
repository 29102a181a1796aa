// Carry-save reduction of ROWS addends to two, in levels of 3:2 counters, modulo 2^WIDTH
module valga_fft_csa_tree #(
    parameter int ROWS = 13,
    parameter int WIDTH = 24
) (
    input  logic [ROWS-1:0][WIDTH-1:0] addends,
    output logic [WIDTH-1:0]           sum,
    output logic [WIDTH-1:0]           carry
);

    function automatic int rows_after(int levels);
        int count;
        count = ROWS;
        for (int l = 0; l < levels; l++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int count;
        int levels;
        count = ROWS;
        levels = 0;
        while (count > 2) begin
            count = 2 * (count / 3) + count % 3;
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count();

    logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level_rows;

    assign level_rows[0] = addends;

    for (genvar l = 0; l < LEVELS; l++) begin : gen_level
        localparam int COUNT = rows_after(l);
        localparam int GROUPS = COUNT / 3;
        localparam int NEXT = rows_after(l + 1);

        // Full adders on groups of three
        for (genvar g = 0; g < GROUPS; g++) begin : gen_group
            logic [WIDTH-1:0] x;
            logic [WIDTH-1:0] y;
            logic [WIDTH-1:0] z;
            logic [WIDTH-1:0] majority;

            assign x = level_rows[l][3*g];
            assign y = level_rows[l][3*g+1];
            assign z = level_rows[l][3*g+2];
            assign majority = (x & y) | (x & z) | (y & z);
            assign level_rows[l+1][2*g] = x ^ y ^ z;
            assign level_rows[l+1][2*g+1] = {majority[WIDTH-2:0], 1'b0};
        end

        // Rows left over
        for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : gen_pass
            assign level_rows[l+1][r - GROUPS] = level_rows[l][r];
        end

        for (genvar r = NEXT; r < ROWS; r++) begin : gen_unused
            assign level_rows[l+1][r] = '0;
        end
    end

    if (ROWS == 1) begin : gen_single
        assign sum = level_rows[LEVELS][0];
        assign carry = '0;
    end else begin : gen_pair
        assign sum = level_rows[LEVELS][0];
        assign carry = level_rows[LEVELS][1];
    end

endmodule
