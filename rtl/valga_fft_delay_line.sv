// Flop delay line of DEPTH cycles (a wire when DEPTH is 0)
module valga_fft_delay_line #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] in_data,
    output logic [WIDTH-1:0] out_data
);

    if (DEPTH == 0) begin : gen_wire
        assign out_data = in_data;
    end else begin : gen_flops
        logic [DEPTH-1:0][WIDTH-1:0] taps;

        always_ff @(posedge clk) begin
            taps[0] <= in_data;
            for (int i = 1; i < DEPTH; i++) begin
                taps[i] <= taps[i-1];
            end
        end

        assign out_data = taps[DEPTH-1];
    end

endmodule
