// Quiet simulation model of the sky130_sram_2kbyte_1rw1r_32x512_8 macro
`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
        clk0,
        csb0,
        web0,
        wmask0,
        addr0,
        din0,
        dout0,
        clk1,
        csb1,
        addr1,
        dout1
);

    parameter NUM_WMASKS = 4;
    parameter DATA_WIDTH = 32;
    parameter ADDR_WIDTH = 9;
    localparam RAM_DEPTH = 1 << ADDR_WIDTH;

    input clk0;
    input csb0;
    input web0;
    input [NUM_WMASKS-1:0] wmask0;
    input [ADDR_WIDTH-1:0] addr0;
    input [DATA_WIDTH-1:0] din0;
    output reg [DATA_WIDTH-1:0] dout0;
    input clk1;
    input csb1;
    input [ADDR_WIDTH-1:0] addr1;
    output reg [DATA_WIDTH-1:0] dout1;

    reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

    reg csb0_reg = 1'b1;
    reg web0_reg = 1'b1;
    reg [NUM_WMASKS-1:0] wmask0_reg;
    reg [ADDR_WIDTH-1:0] addr0_reg;
    reg [DATA_WIDTH-1:0] din0_reg;
    reg csb1_reg = 1'b1;
    reg [ADDR_WIDTH-1:0] addr1_reg;

    integer byte_index;
    integer word_index;

    // Port 0 input latches
    always @(posedge clk0) begin
        csb0_reg <= csb0;
        web0_reg <= web0;
        wmask0_reg <= wmask0;
        addr0_reg <= addr0;
        din0_reg <= din0;
        dout0 <= {DATA_WIDTH{1'bx}};
    end

    // Port 0 write or read
    // An access whose enables or address are unknown spoils the words it may have written.
    always @(negedge clk0) begin
        if (csb0_reg === 1'b0 && web0_reg === 1'b1) begin
            dout0 <= mem[addr0_reg];
        end else if (csb0_reg === 1'b0 && web0_reg === 1'b0 && !$isunknown(addr0_reg)) begin
            for (byte_index = 0; byte_index < NUM_WMASKS; byte_index = byte_index + 1) begin
                if (wmask0_reg[byte_index] !== 1'b0) begin
                    mem[addr0_reg][8*byte_index +: 8] <= wmask0_reg[byte_index] ? din0_reg[8*byte_index +: 8] : 8'bx;
                end
            end
        end else if (csb0_reg !== 1'b1 && web0_reg !== 1'b1) begin
            if ($isunknown(addr0_reg)) begin
                for (word_index = 0; word_index < RAM_DEPTH; word_index = word_index + 1) begin
                    mem[word_index] <= {DATA_WIDTH{1'bx}};
                end
            end else begin
                mem[addr0_reg] <= {DATA_WIDTH{1'bx}};
            end
        end
    end

    // Port 1 input latches
    always @(posedge clk1) begin
        csb1_reg <= csb1;
        addr1_reg <= addr1;
        dout1 <= {DATA_WIDTH{1'bx}};
    end

    // Collision check
    // It starts after the first cycle with both ports idle, which reset always gives, so a
    // random or unknown state before reset is not taken for a collision.
    reg armed = 1'b0;

    always @(negedge clk1) begin
        if (csb0_reg === 1'b1 && csb1_reg === 1'b1) begin
            armed <= 1'b1;
        end
    end

    // Port 1 read
    always @(negedge clk1) begin
        if (csb1_reg !== 1'b1) begin
            assert (!armed || !(csb0_reg !== 1'b1 && web0_reg !== 1'b1 && addr0_reg == addr1_reg))
            else $error("%m: port 1 reads address %0d while port 0 writes it", addr1_reg);
            dout1 <= (csb1_reg === 1'b0) ? mem[addr1_reg] : {DATA_WIDTH{1'bx}};
        end
    end

endmodule
