// Behavioural model of the kit's x8 buffer
`timescale 1ns/1ps

module sky130_fd_sc_hd__buf_8 (
        input  wire A,
        output wire X
);

    assign X = A;

endmodule
