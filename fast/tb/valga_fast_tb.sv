// Abort and capture-end boundaries of valga_acq at its ports, landed to the cycle at any clock ratio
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
  localparam longint FIRST_RECORD = 10920;
  localparam longint DECISION_LEAD = 7;
  localparam longint RECORD_LATENCY = 119;
  localparam longint HYPOTHESIS_CYCLES = 8192;
  localparam int SLOTS = 14;

  // Cycle timing of release 1.4 at the end of a capture: a command whose crossing mark is at most this
  // many cycles after the last word's acceptance is dropped, and one a cycle later is taken
  localparam longint CAPTURE_END_DROPPED = 0;
  localparam int WORDS = 1024;

  localparam real HOST_PERIOD = 20.0;
  localparam real RESET_LENGTH = 200.0;
  localparam int ACK_LIMIT = 64;
  localparam int PROGRESS_UNSET = -1;
  localparam int PROGRESS_MISSED = -2;

  // Host edges from a write's first edge to the one after its acknowledge, which starts the crossing
  localparam int CROSSING_HOST_EDGES = 2;
  localparam int CAPTURE_SETTLE = 8;
  localparam longint LAST_WORD_LEAD = 16;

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

  // Cycle count, read at an edge before it moves on. The edge that reads rise_cycle was at rise_time.
  longint core_cycle = 0;
  longint rise_cycle = 0;
  realtime rise_time = 0.0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    rise_cycle = core_cycle;
    rise_time = $realtime;
  end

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

  // Sample bus, new data in every cycle, each accepted word counted at its edge
  int words_seen = 0;
  longint word_cycle = 0;

  always @(negedge core_clk)
    smp_data = $urandom;

  always @(posedge core_clk)
    if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
      words_seen++;
      word_cycle = core_cycle;
    end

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
      progress = int'(status[14:4]);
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

  // Nonzero history flag of the peak detector
  // head_history_nonzero has no reset and is loaded at every ring turn. A ring update selects it in place
  // of a history compare whenever the index makes value_zero or value_one ineligible, and uses the result
  // unless the hypothesis is the search's first. Every such update must follow a ring turn since the core's
  // reset. Whether the window is a new best is left out, so the check does not depend on the data. It names
  // only signals that release 1.4's peak detector has too, so it compiles on both. It is left out wherever
  // FUNCTIONAL is defined (the netlist runs, and sign-off's builds, whose mutant runs flatten the design), so
  // it runs in the simulator on the RTL.
`ifndef FUNCTIONAL
`define HISTORY_FLAG_CHECK
`endif

`ifdef HISTORY_FLAG_CHECK
  bit history_flag_loaded = 1'b0;
  int history_flag_reads = 0;

  always @(posedge dut.u_peak.clk or negedge dut.u_peak.rst_n)
    if (dut.u_peak.rst_n !== 1'b1)
      history_flag_loaded <= 1'b0;
    else begin
      if (dut.u_peak.update === 1'b1 && dut.u_peak.index_zero !== 1'b1
          && (dut.u_peak.zero_eligible !== 1'b1 || dut.u_peak.one_eligible !== 1'b1)) begin
        history_flag_reads++;
        if (!history_flag_loaded)
          fail($sformatf("peak detector: ring update at cycle %0d reads head_history_nonzero before a ring turn",
                         core_cycle));
      end
      if (dut.u_peak.ring_shift === 1'b1)
        history_flag_loaded <= 1'b1;
    end
`endif

  // End of a capture
  // The capture's last word is offered in the cycle that last_word_at names while the search command is
  // written, by a process of its own, because Verilator's coverage build does not compile a fork in this task.
  longint last_word_at = -1;

  always @(negedge core_clk)
    if (last_word_at >= 0 && smp_valid === 1'b1) begin
      smp_valid = 1'b0;
      last_word_at = -1;
    end
    else if (last_word_at >= 0 && core_cycle == last_word_at)
      smp_valid = 1'b1;

  // The bench holds the sample bus, so the capture's last word is accepted at an edge of its choice, and the
  // search command's crossing mark lands a chosen number of cycles after that word. Gives STATUS once BUSY
  // reads 0, and the search's first record from its crossing mark if records came.
  task automatic capture_end(input longint target, output bit [31:0] status, output longint first_record);
    longint last_cycle;
    longint search_cross;
    longint offset;
    realtime last_time;
    realtime first_edge;
    string label;
    int marked;

    label = $sformatf("search command %0d cycles after the last word of a capture", target);
    records_seen = 0;
    offer_seen = 1'b0;
    marked = marks;
    write(ADDR_CTRL, CAPTURE);
    wait (marks > marked);

    // Every word but the last, once the command has reached the core
    repeat (CAPTURE_SETTLE) @(negedge core_clk);
    words_seen = 0;
    smp_valid = 1'b1;
    while (words_seen < WORDS - 1)
      @(negedge core_clk);
    smp_valid = 1'b0;

    // The last word, and the search command with the host edge after its acknowledge placed a quarter of a
    // core period ahead of the target edge. That edge is then the crossing mark at any clock ratio.
    last_cycle = rise_cycle + LAST_WORD_LEAD;
    last_time = rise_time + real'(LAST_WORD_LEAD) * core_period;
    first_edge = last_time + (real'(target) - 0.25) * core_period - real'(CROSSING_HOST_EDGES) * HOST_PERIOD;
    marked = marks;
    last_word_at = last_cycle;
    write(ADDR_CTRL, SEARCH, first_edge);
    wait (marks > marked);
    wait (last_word_at < 0);
    search_cross = cross_cycle;
    offset = search_cross - word_cycle;
    if (words_seen != WORDS || word_cycle != last_cycle)
      fail($sformatf("%s: %0d words, the last at cycle %0d instead of %0d", label, words_seen, word_cycle,
                     last_cycle));
    if (offset != target)
      fail($sformatf("%s: the command crossed %0d cycles after the last word", label, offset));

    wait_idle(label);
    repeat (4) @(negedge host_clk);
    read(ADDR_STATUS, status);
    first_record = offer_seen ? first_offer_cycle - search_cross : -1;
    $display("capture end, search command %0d cycles after the last word: DROPPED %0d, %0d records", offset,
             status[16], records_seen);
  endtask

  // One point against release 1.4's boundary. DROPPED must tell the two sides apart once BUSY reads 0.
  task automatic expect_capture_end(input longint offset);
    bit [31:0] status;
    longint first_record;
    string label;

    label = $sformatf("search command %0d cycles after the last word of a capture", offset);
    capture_end(offset, status, first_record);
    if (!status[1])
      fail($sformatf("%s: SNAPSHOT reads 0", label));
    if (offset <= CAPTURE_END_DROPPED) begin
      if (!status[16] || records_seen != 0)
        fail($sformatf("%s: DROPPED %0d and %0d records, expected a dropped command", label, status[16],
                       records_seen));
    end
    else begin
      if (status[16] || records_seen != SLOTS || !status[2] || status[15])
        fail($sformatf("%s: DROPPED %0d, %0d records, DONE %0d, ABORTED %0d, expected a search", label,
                       status[16], records_seen, status[2], status[15]));
      if (first_record != FIRST_RECORD)
        fail($sformatf("%s: first record %0d cycles after the search command, expected %0d", label,
                       first_record, FIRST_RECORD));
    end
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

    // Search commands about the end of a capture, two on each side, so that DROPPED changes at every point
    write(ADDR_COUNT, 32'd0);
    expect_capture_end(CAPTURE_END_DROPPED - 1);
    expect_capture_end(CAPTURE_END_DROPPED + 2);
    expect_capture_end(CAPTURE_END_DROPPED);
    expect_capture_end(CAPTURE_END_DROPPED + 1);

`ifdef HISTORY_FLAG_CHECK
    $display("peak detector: %0d ring updates with an ineligible history value", history_flag_reads);
    if (history_flag_reads == 0)
      fail("peak detector: no ring update with an ineligible history value");
`endif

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
