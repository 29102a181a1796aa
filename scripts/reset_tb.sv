// Unknown values at the ports after both resets, from an all-X start
`timescale 1ns/1ps

module reset_tb;

    localparam real HOST_PERIOD = 20.0;
    localparam real RESET_LENGTH = 200.0;
    localparam int  SEARCH_CYCLES = 40000;

    localparam logic [7:0]  ADDR_ID = 8'h00;
    localparam logic [7:0]  ADDR_CTRL = 8'h01;
    localparam logic [7:0]  ADDR_STATUS = 8'h02;
    localparam logic [7:0]  ADDR_FIRST = 8'h03;
    localparam logic [7:0]  ADDR_COUNT = 8'h04;
    localparam logic [31:0] CAPTURE_AND_SEARCH = 32'h3;

    logic        core_clk = 1'b0;
    logic        host_clk = 1'b0;
    logic        core_rst_n;
    logic        host_rst_n;
    logic        smp_valid = 1'b0;
    logic [31:0] smp_data = '0;
    logic        res_ready = 1'b1;
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [31:0] reg_wdata = '0;

    logic        smp_ready;
    logic        res_valid;
    logic [63:0] res_data;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic [7:0]  scan_out;

    bit          checking = 1'b0;
    int          unknowns = 0;
    int          records = 0;
    int          reads = 0;
    string       first_unknown = "";

    valga_acq dut (
        .smp_valid  (smp_valid),
        .smp_ready  (smp_ready),
        .smp_data   (smp_data),
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .res_data   (res_data),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .host_clk   (host_clk),
        .host_rst_n (host_rst_n),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    // Functional clocks
    // The core period is the caller's, given as the design's bench takes it
    real core_period = 0.0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
            $error("RESET FAIL: no core period, give +period_ns");
            $finish;
        end
        forever #(core_period / 2) core_clk = ~core_clk;
    end

    initial begin
        #(HOST_PERIOD / 3);
        forever #(HOST_PERIOD / 2) host_clk = ~host_clk;
    end

    // Port checks
    // Outputs are read at the falling edge of their clock, once the reset has acted.
    task automatic report_unknown(input string what, input logic [63:0] value);
        if (unknowns < 10) begin
            $display("%t: %s is %h", $realtime, what, value);
        end
        if (unknowns == 0) begin
            first_unknown = $sformatf(", the first at %0.3f ns (%s)", $realtime, what);
        end
        unknowns++;
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            if ($isunknown(smp_ready)) report_unknown("smp_ready", smp_ready);
            if ($isunknown(res_valid)) report_unknown("res_valid", res_valid);
            if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);
            if (res_valid === 1'b1 && $isunknown(res_data)) report_unknown("res_data with res_valid", res_data);
            if (res_valid === 1'b1 && res_ready === 1'b1) records++;
        end
    end

    always @(negedge host_clk) begin
        if (checking) begin
            if ($isunknown(reg_ack)) report_unknown("reg_ack", reg_ack);
            if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report_unknown("reg_rdata with reg_ack", reg_rdata);
        end
    end

    // Register access, four-phase
    task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
        int waited;

        @(posedge host_clk);
        #1;
        reg_req = 1'b1;
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        waited = 0;
        while (reg_ack !== 1'b1 && waited < 100) begin
            @(posedge host_clk);
            waited++;
        end
        if (reg_ack !== 1'b1) begin
            $error("RESET FAIL: no acknowledge to the access of 0x%h", address);
            $finish;
        end
        @(negedge host_clk);
        if (!write) begin
            $display("read 0x%h gives 0x%h", address, reg_rdata);
            reads++;
        end
        #1;
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack !== 1'b0 && waited < 100) begin
            @(posedge host_clk);
            waited++;
        end
        if (reg_ack !== 1'b0) begin
            $error("RESET FAIL: reg_ack stays high after the access of 0x%h", address);
            $finish;
        end
    endtask

    initial begin
        int waited;

        // Both resets at once, for the specification's minimum length
        core_rst_n = 1'bx;
        host_rst_n = 1'bx;
        #1;
        core_rst_n = 1'b0;
        host_rst_n = 1'b0;
        #(HOST_PERIOD);
        checking = 1'b1;
        #(RESET_LENGTH - HOST_PERIOD);
        core_rst_n = 1'b1;
        host_rst_n = 1'b1;

        // Access in the first cycle after the resets end
        access(1'b0, ADDR_ID, '0);
        access(1'b0, ADDR_STATUS, '0);
        access(1'b1, ADDR_FIRST, 32'd5);
        access(1'b1, ADDR_COUNT, 32'd0);
        access(1'b0, ADDR_FIRST, '0);
        access(1'b0, ADDR_COUNT, '0);

        // A search of one hypothesis brings the result stream out of its reset state
        access(1'b1, ADDR_CTRL, CAPTURE_AND_SEARCH);
        @(negedge core_clk);
        smp_valid = 1'b1;
        waited = 0;
        while (records < 14 && waited < SEARCH_CYCLES) begin
            @(negedge core_clk);
            smp_data = $urandom;
            waited++;
        end
        smp_valid = 1'b0;
        access(1'b0, ADDR_STATUS, '0);

        repeat (20) @(posedge host_clk);
        $display("%0d reads, %0d records, %0d unknown values at the ports%s", reads, records, unknowns, first_unknown);
        if (unknowns != 0 || records != 14) begin
            $error("RESET FAIL");
        end else begin
            $display("RESET PASS");
        end
        $finish;
    end

    // Watchdog
    initial begin
        wait (core_period > 0.0);
        #(core_period * SEARCH_CYCLES * 4);
        $error("RESET FAIL: time-out");
        $finish;
    end

endmodule
