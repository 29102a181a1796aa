// Wrapper of the 256 x 32 dual-port SRAM macro

module valga_sram_32x256 (
        input  logic        clk,
        input  logic        p0_en,
        input  logic        p0_we,
        input  logic [7:0]  p0_addr,
        input  logic [31:0] p0_wdata,
        output logic [31:0] p0_rdata,
        input  logic        p1_en,
        input  logic [7:0]  p1_addr,
        output logic [31:0] p1_rdata
);

    localparam int ADDRESS_BITS = 8;

    logic [ADDRESS_BITS-1:0] p0_addr_n;
    logic [ADDRESS_BITS-1:0] p1_addr_n;
    logic [ADDRESS_BITS-1:0] p0_addr_sharp;
    logic [ADDRESS_BITS-1:0] p1_addr_sharp;
    logic [ADDRESS_BITS-1:0] macro_addr0;
    logic [ADDRESS_BITS-1:0] macro_addr1;

    assign p0_addr_n = ~p0_addr;
    assign p1_addr_n = ~p1_addr;

    // Address pin drivers
    // The address pins allow a 0.04 ns slew. Only a clkinv_8 right at the pin meets it, and
    // only with a sharp input, so each bit gets a buf_8 and a clkinv_8 side by side.
    for (genvar i = 0; i < ADDRESS_BITS; i++) begin : u_addr0_buf
        sky130_fd_sc_hd__buf_8 u_buf (
            .A(p0_addr_n[i]),
            .X(p0_addr_sharp[i])
        );
    end

    for (genvar i = 0; i < ADDRESS_BITS; i++) begin : u_addr0_inv
        sky130_fd_sc_hd__clkinv_8 u_inv (
            .A(p0_addr_sharp[i]),
            .Y(macro_addr0[i])
        );
    end

    for (genvar i = 0; i < ADDRESS_BITS; i++) begin : u_addr1_buf
        sky130_fd_sc_hd__buf_8 u_buf (
            .A(p1_addr_n[i]),
            .X(p1_addr_sharp[i])
        );
    end

    for (genvar i = 0; i < ADDRESS_BITS; i++) begin : u_addr1_inv
        sky130_fd_sc_hd__clkinv_8 u_inv (
            .A(p1_addr_sharp[i]),
            .Y(macro_addr1[i])
        );
    end

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0(clk),
        .csb0(~p0_en),
        .web0(~p0_we),
        .wmask0({4{1'b1}}),
        .addr0(macro_addr0),
        .din0(p0_wdata),
        .dout0(p0_rdata),
        .clk1(clk),
        .csb1(~p1_en),
        .addr1(macro_addr1),
        .dout1(p1_rdata)
    );

endmodule
