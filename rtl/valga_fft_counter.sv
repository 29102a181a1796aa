// Stream position counter, loaded with CLEAR by start and by reset
module valga_fft_counter #(
    parameter int WIDTH = 11,
    parameter int CLEAR = 0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start,
    input  logic             advance,
    output logic [WIDTH-1:0] count
);

    localparam logic [WIDTH-1:0] CLEAR_VALUE = WIDTH'(CLEAR);

    logic [WIDTH-1:0] next_count;

    valga_prefix_adder #(
        .WIDTH (WIDTH)
    ) u_increment (
        .a   (count),
        .b   (WIDTH'(1)),
        .sum (next_count)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= CLEAR_VALUE;
        end else if (start) begin
            count <= CLEAR_VALUE;
        end else if (advance) begin
            count <= next_count;
        end
    end

endmodule
