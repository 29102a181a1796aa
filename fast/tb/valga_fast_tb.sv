// Abort boundaries of valga_acq at its ports, landed to the cycle at any clock ratio
`timescale 1ns/1ps

module valga_fast_tb;

  // Register map
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CTRL = 8'h01;
  localparam bit [7:0] ADDR_STATUS = 8'h02;
  localparam bit [7:0] ADDR_FIRST = 8'h03;
  localparam bit [7:0] ADDR_COUNT = 8'h04;
  localparam bit [31:0] ID_VALUE = 32'h5641_4303;
  localparam bit [31:0] CAPTURE = 32'h1;
  localparam bit [31:0] SEARCH = 32'h2;
  localparam bit [31:0] ABORT = 32'h4;

  // Cycle timing of release 1.4, from the search command's crossing mark
  localparam int FIRST_RECORD = 10920;
  localparam int DECISION_LEAD = 7;
  localparam int RECORD_LATENCY = 119;
  localparam int HYPOTHESIS_CYCLES = 8192;
  localparam int SLOTS = 14;

  localparam real HOST_PERIOD = 20.0;
  localparam real RESET_LENGTH = 200.0;
  localparam int ACK_LIMIT = 64;
  localparam int PROGRESS_UNSET = -1;
  localparam int PROGRESS_MISSED = -2;

  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [31:0] smp_data = '0;
  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [63:0] res_data;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        host_clk = 1'b0;
  logic        host_rst_n;
  logic [7:0]  scan_out;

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

  int error_count = 0;

  // The seed sets the host clock's phase and the first hypothesis
  function automatic int seed();
    int value;
    if (!$value$plusargs("seed=%d", value))
      value = 1;
    return value;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $error("%s", message);
  endfunction

  // Clocks
  // A rising host edge can be placed at a chosen time by stretching the low phase before it, so that
  // a write crosses at any core_clk phase. The core clock takes the bench's +period_ns.
  real core_period = 0.0;
  realtime host_target = 0.0;

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.207;
    high = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high);
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
    end
  end

  initial begin
    realtime low;
    #(0.31 + real'(seed() % 97) * HOST_PERIOD / 97.0);
    forever begin
      host_clk = 1'b1;
      #(HOST_PERIOD / 2.0);
      host_clk = 1'b0;
      low = HOST_PERIOD / 2.0;
      if (host_target >= $realtime + low && host_target < $realtime + low + HOST_PERIOD) begin
        low = host_target - $realtime;
        host_target = 0.0;
      end
      #(low);
    end
  end

  longint core_cycle = 0;
  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Crossing mark
  // As in the design's bench: the first core_clk edge after the host_clk edge that follows a write's
  // acknowledge, so that two writes compare to the cycle at the core.
  longint cross_cycle = 0;
  realtime cross_time = 0.0;
  int marks = 0;

  always @(posedge reg_ack) begin
    @(posedge host_clk);
    @(posedge core_clk);
    cross_cycle = core_cycle;
    cross_time = $realtime;
    marks++;
  end

  // Result stream, always ready
  int records_seen = 0;
  bit offer_seen = 1'b0;
  bit valid_before = 1'b0;
  longint first_offer_cycle = 0;

  always @(posedge core_clk) begin
    if (res_valid === 1'b1 && !valid_before && !offer_seen) begin
      offer_seen = 1'b1;
      first_offer_cycle = core_cycle - 1;
    end
    if (res_valid === 1'b1 && res_ready === 1'b1)
      records_seen++;
    valid_before = (res_valid === 1'b1);
  end

  // Sample bus, a word in every cycle
  always @(negedge core_clk)
    smp_data = $urandom;

  // Register port, four-phase
  // A write with a placed edge raises reg_req just before that host edge.
  task automatic access(input bit write, input bit [7:0] address, input bit [31:0] data, output bit [31:0] value,
                        input realtime host_edge = 0.0);
    int waited;
    if (host_edge > 0.0) begin
      host_target = host_edge;
      #(host_edge - 0.5 - $realtime);
    end
    else
      @(negedge host_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge host_clk);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge for address %h at %0t", address, $realtime));
    value = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge host_clk);
      waited++;
    end
  endtask

  task automatic write(input bit [7:0] address, input bit [31:0] data, input realtime host_edge = 0.0);
    bit [31:0] ignored;
    access(1'b1, address, data, ignored, host_edge);
  endtask

  task automatic read(input bit [7:0] address, output bit [31:0] value);
    access(1'b0, address, 32'h0, value);
  endtask

  task automatic wait_idle(input string label);
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      repeat (50) @(negedge host_clk);
      read(ADDR_STATUS, status);
      polls++;
    end while (status[0] && polls < 2000);
    if (status[0])
      fail($sformatf("%s: BUSY stays 1", label));
  endtask

  // Snapshot
  task automatic capture();
    bit [31:0] status;
    smp_valid = 1'b1;
    write(ADDR_CTRL, CAPTURE);
    wait_idle("capture");
    smp_valid = 1'b0;
    read(ADDR_STATUS, status);
    if (!status[1])
      fail("capture: SNAPSHOT reads 0");
  endtask

  // A search of COUNT + 1 hypotheses, aborted with its host edge at a time after the search command's crossing
  // mark, or run to its end with no abort. Gives the abort's offset in cycles from that mark, and PROGRESS, or
  // PROGRESS_UNSET when the records came.
  longint search_first_record;

  task automatic search(input int count, input bit aborted, input real after, output longint offset,
                        output int progress);
    longint search_cross;
    realtime search_time;
    bit [31:0] status;
    string label;
    int marked;

    records_seen = 0;
    offer_seen = 1'b0;
    marked = marks;
    write(ADDR_CTRL, SEARCH);
    wait (marks > marked);
    search_cross = cross_cycle;
    search_time = cross_time;
    if (aborted) begin
      if (search_time + after - 2.0 * HOST_PERIOD > $realtime)
        #(search_time + after - 2.0 * HOST_PERIOD - $realtime);
      marked = marks;
      write(ADDR_CTRL, ABORT, search_time + after);
      wait (marks > marked);
      offset = cross_cycle - search_cross;
      label = $sformatf("abort %0d cycles after a search of %0d hypotheses", offset, count + 1);
    end
    else begin
      offset = 0;
      label = $sformatf("search of %0d hypotheses", count + 1);
    end
    wait_idle(label);
    repeat (4) @(negedge host_clk);
    read(ADDR_STATUS, status);
    search_first_record = first_offer_cycle - search_cross;
    if (records_seen > 0) begin
      progress = PROGRESS_UNSET;
      if (records_seen != SLOTS || !status[2] || status[15])
        fail($sformatf("%s: %0d records, DONE %0d, ABORTED %0d", label, records_seen, status[2], status[15]));
    end
    else begin
      progress = status[14:4];
      if (status[2] || !status[15])
        fail($sformatf("%s: no record, DONE %0d, ABORTED %0d", label, status[2], status[15]));
    end
  endtask

  // Aborts until one lands exactly on an offset, each moved by the last one's miss. Because the host edge is
  // placed to the picosecond, every offset can be reached.
  task automatic abort_at(input int count, input longint target, output int progress);
    real after;
    longint offset;
    after = (real'(target) + 0.5) * core_period;
    for (int attempt = 0; attempt < 8; attempt++) begin
      search(count, 1'b1, after, offset, progress);
      if (offset == target)
        return;
      after += (real'(target - offset) + (target > offset ? 0.25 : -0.25)) * core_period;
    end
    fail($sformatf("no abort landed %0d cycles after the search command", target));
    progress = PROGRESS_MISSED;
  endtask

  // One point against the rule
  task automatic expect_point(input int count, input longint offset, input int expected);
    int progress;
    abort_at(count, offset, progress);
    $display("search of %0d hypotheses, abort at %0d: %s", count + 1, offset,
             progress == PROGRESS_UNSET ? "records" : $sformatf("PROGRESS %0d", progress));
    if (progress != expected && progress != PROGRESS_MISSED)
      fail($sformatf("abort %0d cycles after a search of %0d hypotheses gave %s, expected %s", offset, count + 1,
                     progress == PROGRESS_UNSET ? "records" : $sformatf("PROGRESS %0d", progress),
                     expected == PROGRESS_UNSET ? "records" : $sformatf("PROGRESS %0d", expected)));
  endtask

  // Run
  initial begin
    bit [31:0] value;
    longint record_bound;
    longint progress_bound;
    longint ignored;
    int progress;

    // The resets fall from X, so that their edge clears every register at once
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    #(4.0 * RESET_LENGTH);
    core_rst_n = 1'b1;
    #(0.37 * core_period);
    host_rst_n = 1'b1;
    repeat (4) @(negedge host_clk);
    $display("test abort boundaries, seed %0d, core_clk %.3f ns, host_clk %.1f ns", seed(), core_period, HOST_PERIOD);

    read(ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h", value));
    write(ADDR_FIRST, 32'(seed() * 389 % 1022));
    write(ADDR_COUNT, 32'd0);
    capture();

    // Unaborted search of one hypothesis: the first record against release 1.4's
    search(0, 1'b0, 0.0, ignored, progress);
    $display("first record %0d cycles after the search command", search_first_record);
    if (search_first_record != FIRST_RECORD)
      fail($sformatf("first record %0d cycles after the search command, expected %0d", search_first_record,
                     FIRST_RECORD));

    // Decision edge and the last hypothesis, on both sides of each boundary
    record_bound = FIRST_RECORD - DECISION_LEAD;
    progress_bound = record_bound - (RECORD_LATENCY - 1);
    expect_point(0, record_bound + 1, PROGRESS_UNSET);
    expect_point(0, record_bound, 1);
    expect_point(0, progress_bound, 1);
    expect_point(0, progress_bound - 1, 0);

    // Two hypotheses: the first one's boundary a hypothesis earlier
    write(ADDR_COUNT, 32'd1);
    expect_point(1, record_bound + HYPOTHESIS_CYCLES + 1, PROGRESS_UNSET);
    expect_point(1, record_bound + HYPOTHESIS_CYCLES, 2);
    expect_point(1, progress_bound + HYPOTHESIS_CYCLES, 2);
    expect_point(1, progress_bound + HYPOTHESIS_CYCLES - 1, 1);
    expect_point(1, progress_bound, 1);
    expect_point(1, progress_bound - 1, 0);

    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  // Watchdog
  initial begin
    wait (core_cycle >= 1500000);
    $display("BENCH FAIL: watchdog after %0d core cycles", core_cycle);
    $error("watchdog");
    $finish;
  end

endmodule
