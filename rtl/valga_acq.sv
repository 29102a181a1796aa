// Valga-ACQ top level
module valga_acq #(
    parameter int FFT_POINTS = 2048
) (
    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic [31:0] smp_data,
    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic        host_clk,
    input  logic        host_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic               core_reset_n;
    logic               host_reset_n;

    logic               cmd_valid;
    logic               cmd_capture;
    logic               cmd_search;
    logic [9:0]         cfg_first;
    logic [9:0]         cfg_count;
    logic [153:0]       cfg_start;
    logic               st_busy;
    logic               st_snapshot;
    logic               st_done;
    logic [10:0]        st_progress;

    logic               capture_start;
    logic               capture_done;
    logic               search_start;
    logic [9:0]         srch_first;
    logic [9:0]         srch_count;
    logic [153:0]       srch_start;
    logic               fft_enable;
    logic               accum_enable;
    logic               fft_clk;
    logic               accum_clk;

    logic               snapshot_rd_en;
    logic [9:0]         snapshot_rd_addr;
    logic [31:0]        snapshot_rd_data;

    logic               z_valid;
    logic signed [2:0]  z_re;
    logic signed [2:0]  z_im;

    logic               bin_valid;
    logic signed [14:0] bin_re;
    logic signed [14:0] bin_im;

    logic               sums_ready;
    logic               sum_rd_req;
    logic [3:0]         sum_rd_slot;
    logic [2:0]         sum_rd_offset;
    logic               sum_rd_ack;
    logic               sum_rd_valid;
    logic [23:0]        sum_rd_data;
    logic               results_done;

    // Resets
    valga_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    valga_reset_sync u_host_reset (
        .clk       (host_clk),
        .rst_in_n  (host_rst_n),
        .test_mode (test_mode),
        .rst_out_n (host_reset_n)
    );

    // Registers and crossings
    valga_regs u_regs (
        .host_clk     (host_clk),
        .host_reset_n (host_reset_n),
        .host_rst_n   (host_rst_n),
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .core_rst_n   (core_rst_n),
        .test_mode    (test_mode),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .cmd_valid    (cmd_valid),
        .cmd_capture  (cmd_capture),
        .cmd_search   (cmd_search),
        .cfg_first    (cfg_first),
        .cfg_count    (cfg_count),
        .cfg_start    (cfg_start),
        .st_busy      (st_busy),
        .st_snapshot  (st_snapshot),
        .st_done      (st_done),
        .st_progress  (st_progress)
    );

    // Sequencer
    valga_seq u_seq (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .cmd_valid     (cmd_valid),
        .cmd_capture   (cmd_capture),
        .cmd_search    (cmd_search),
        .cfg_first     (cfg_first),
        .cfg_count     (cfg_count),
        .cfg_start     (cfg_start),
        .capture_done  (capture_done),
        .sums_ready    (sums_ready),
        .results_done  (results_done),
        .capture_start (capture_start),
        .search_start  (search_start),
        .srch_first    (srch_first),
        .srch_count    (srch_count),
        .srch_start    (srch_start),
        .fft_enable    (fft_enable),
        .accum_enable  (accum_enable),
        .st_busy       (st_busy),
        .st_snapshot   (st_snapshot),
        .st_done       (st_done),
        .st_progress   (st_progress)
    );

    // Snapshot
    valga_capture u_capture (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .smp_valid (smp_valid),
        .smp_ready (smp_ready),
        .smp_data  (smp_data),
        .start     (capture_start),
        .done      (capture_done),
        .rd_en     (snapshot_rd_en),
        .rd_addr   (snapshot_rd_addr),
        .rd_data   (snapshot_rd_data)
    );

    // Code wipeoff and mix
    valga_wipeoff u_wipeoff (
        .clk     (core_clk),
        .rst_n   (core_reset_n),
        .start   (search_start),
        .first   (srch_first),
        .count   (srch_count),
        .rd_en   (snapshot_rd_en),
        .rd_addr (snapshot_rd_addr),
        .rd_data (snapshot_rd_data),
        .z_valid (z_valid),
        .z_re    (z_re),
        .z_im    (z_im)
    );

    // Clock gates
    valga_clock_gate u_fft_gate (
        .clk         (core_clk),
        .enable      (fft_enable),
        .test_enable (test_mode),
        .gated_clk   (fft_clk)
    );

    valga_clock_gate u_accum_gate (
        .clk         (core_clk),
        .enable      (accum_enable),
        .test_enable (test_mode),
        .gated_clk   (accum_clk)
    );

    // Transform
    valga_fft #(
        .FFT_POINTS (FFT_POINTS)
    ) u_fft (
        .clk       (fft_clk),
        .rst_n     (core_reset_n),
        .start     (search_start),
        .in_valid  (z_valid),
        .in_re     (z_re),
        .in_im     (z_im),
        .out_valid (bin_valid),
        .out_re    (bin_re),
        .out_im    (bin_im)
    );

    // Window sums
    valga_accum u_accum (
        .clk        (accum_clk),
        .rst_n      (core_reset_n),
        .start      (search_start),
        .count      (srch_count),
        .slot_start (srch_start),
        .in_valid   (bin_valid),
        .in_re      (bin_re),
        .in_im      (bin_im),
        .sums_ready (sums_ready),
        .rd_req     (sum_rd_req),
        .rd_slot    (sum_rd_slot),
        .rd_offset  (sum_rd_offset),
        .rd_ack     (sum_rd_ack),
        .rd_valid   (sum_rd_valid),
        .rd_data    (sum_rd_data)
    );

    // Peaks and result stream
    valga_peak u_peak (
        .clk          (accum_clk),
        .rst_n        (core_reset_n),
        .start        (search_start),
        .first        (srch_first),
        .count        (srch_count),
        .sums_ready   (sums_ready),
        .rd_req       (sum_rd_req),
        .rd_slot      (sum_rd_slot),
        .rd_offset    (sum_rd_offset),
        .rd_ack       (sum_rd_ack),
        .rd_valid     (sum_rd_valid),
        .rd_data      (sum_rd_data),
        .res_valid    (res_valid),
        .res_ready    (res_ready),
        .res_data     (res_data),
        .results_done (results_done)
    );

    // Scan chains are stitched in the layout
    assign scan_out = '0;

endmodule
