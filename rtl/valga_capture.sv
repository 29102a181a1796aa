// Sample bus slave and snapshot memory.
// smp_ready is high whenever the core is out of reset. The 1,024 words accepted from the edge that
// samples start on are written to the two RAMs as words 0 to 1,023, one stage behind the pin register,
// and every other word is dropped. Port 0 of each RAM also serves the wipeoff, whose reads never
// overlap a capture.
// Read timing: rd_en and rd_addr sampled at edge t give rd_data valid for sampling at edge t + 3,
// held until the next read result.
module valga_capture (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic [31:0] smp_data,

    input  logic        start,
    output logic        done,

    input  logic        rd_en,
    input  logic [9:0]  rd_addr,
    output logic [31:0] rd_data
);

    logic        ready_q;
    logic        word_valid_q;
    logic [31:0] word_q;

    logic        active_q;
    logic [9:0]  word_count_q;
    logic        last_q;

    logic        ram0_en_q;
    logic        ram1_en_q;
    logic        ram_we_q;
    logic [8:0]  ram_addr_q;
    logic [31:0] ram_wdata_q;
    logic [31:0] ram0_rdata;
    logic [31:0] ram1_rdata;

    logic        read0_q;
    logic        read1_q;
    logic        data_bank_q;
    logic [31:0] data0_q;
    logic [31:0] data1_q;

    // Sample bus pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q      <= 1'b0;
            word_valid_q <= 1'b0;
        end else begin
            ready_q      <= 1'b1;
            word_valid_q <= smp_valid && ready_q;
        end
    end

    always_ff @(posedge clk) begin
        word_q <= smp_data;
    end

    assign smp_ready = ready_q;

    // Capture window
    logic       store;
    logic [9:0] word_count_next;

    assign store = active_q && word_valid_q;

    valga_prefix_adder #(
        .WIDTH (10)
    ) u_word_increment (
        .a   (word_count_q),
        .b   (10'd1),
        .sum (word_count_next)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q     <= 1'b0;
            word_count_q <= 10'd0;
            last_q       <= 1'b0;
            done         <= 1'b0;
        end else begin
            last_q <= store && (&word_count_q);
            done   <= last_q;

            if (start) begin
                active_q     <= 1'b1;
                word_count_q <= 10'd0;
            end else if (store) begin
                word_count_q <= word_count_next;

                if (&word_count_q) begin
                    active_q <= 1'b0;
                end
            end
        end
    end

    // RAM port 0, write or read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram0_en_q <= 1'b0;
            ram1_en_q <= 1'b0;
            ram_we_q  <= 1'b0;
        end else if (store) begin
            ram0_en_q <= !word_count_q[9];
            ram1_en_q <= word_count_q[9];
            ram_we_q  <= 1'b1;
        end else begin
            ram0_en_q <= rd_en && !rd_addr[9];
            ram1_en_q <= rd_en && rd_addr[9];
            ram_we_q  <= 1'b0;
        end
    end

    // Write data loads every cycle, since the RAM takes it only with a write enable
    always_ff @(posedge clk) begin
        ram_wdata_q <= word_q;

        if (store) begin
            ram_addr_q <= word_count_q[8:0];
        end else if (rd_en) begin
            ram_addr_q <= rd_addr[8:0];
        end
    end

    valga_sram_32x512 #(
        .PORT1_USED (1'b0)
    ) u_ram0 (
        .clk      (clk),
        .p0_en    (ram0_en_q),
        .p0_we    (ram_we_q),
        .p0_addr  (ram_addr_q),
        .p0_wdata (ram_wdata_q),
        .p0_rdata (ram0_rdata),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata ()
    );

    valga_sram_32x512 #(
        .PORT1_USED (1'b0)
    ) u_ram1 (
        .clk      (clk),
        .p0_en    (ram1_en_q),
        .p0_we    (ram_we_q),
        .p0_addr  (ram_addr_q),
        .p0_wdata (ram_wdata_q),
        .p0_rdata (ram1_rdata),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata ()
    );

    // Read data, registered at each RAM
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read0_q <= 1'b0;
            read1_q <= 1'b0;
        end else begin
            read0_q <= ram0_en_q && !ram_we_q;
            read1_q <= ram1_en_q && !ram_we_q;
        end
    end

    always_ff @(posedge clk) begin
        if (read0_q) begin
            data0_q     <= ram0_rdata;
            data_bank_q <= 1'b0;
        end

        if (read1_q) begin
            data1_q     <= ram1_rdata;
            data_bank_q <= 1'b1;
        end
    end

    assign rd_data = data_bank_q ? data1_q : data0_q;

endmodule
