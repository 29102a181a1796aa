// Write and read addresses of an SRAM ring of DEPTH words
// The read address runs one word ahead of the write address, so every word is read in the cycle
// before it is written again and the two ports never meet on one address.
module valga_fft_ring_address #(
    parameter int DEPTH = 1022,
    parameter int ADDRESS_BITS = 10
) (
    input  logic                    clk,
    input  logic                    rst_n,
    output logic [ADDRESS_BITS-1:0] write_address,
    output logic [ADDRESS_BITS-1:0] read_address
);

    localparam logic [ADDRESS_BITS-1:0] LAST = ADDRESS_BITS'(DEPTH - 1);

    logic [ADDRESS_BITS-1:0] incremented;

    valga_prefix_adder #(
        .WIDTH (ADDRESS_BITS)
    ) u_increment (
        .a   (read_address),
        .b   (ADDRESS_BITS'(1)),
        .sum (incremented)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address <= '0;
            read_address <= ADDRESS_BITS'(1);
        end else begin
            write_address <= read_address;
            read_address <= (read_address == LAST) ? '0 : incremented;
        end
    end

endmodule
