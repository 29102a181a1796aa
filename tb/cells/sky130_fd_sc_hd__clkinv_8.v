// Behavioural model of the kit's x8 clock inverter
`timescale 1ns/1ps

module sky130_fd_sc_hd__clkinv_8 (
        input  wire A,
        output wire Y
);

    assign Y = ~A;

endmodule
