// Testbench of valga_acq at its ports
`timescale 1ns/1ps

module valga_acq_tb;

  import valga_model_pkg::*;

  // Register map
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CTRL = 8'h01;
  localparam bit [7:0] ADDR_STATUS = 8'h02;
  localparam bit [7:0] ADDR_FIRST = 8'h03;
  localparam bit [7:0] ADDR_COUNT = 8'h04;
  localparam int ADDR_START = 'h10;
  localparam bit [31:0] ID_VALUE = 32'h5641_4301;
  localparam bit [31:0] CAPTURE = 32'h1;
  localparam bit [31:0] SEARCH = 32'h2;
  localparam bit [31:0] STATUS_BUSY = 32'h1;
  localparam bit [31:0] STATUS_SNAPSHOT = 32'h2;
  localparam bit [31:0] STATUS_DONE = 32'h4;
  localparam bit [31:0] STATUS_CORE_RESET = 32'h8;
  localparam int START_RESET [SLOTS] = '{1095, 1236, 1377, 1517, 1658, 1798, 1939, 32, 172, 313, 454, 594, 735, 875};

  // Bench timing
  localparam real HOST_PERIOD = 20.0;
  localparam real RESET_MIN = 200.0;
  localparam int HYPOTHESIS_CYCLES = 8192;
  localparam int ACK_LIMIT = 64;
  localparam int CROSSING_CYCLES = 100;
  localparam int SMP_READY_DELAY = 5;

  // Result stream sinks
  localparam int SINK_READY = 0;
  localparam int SINK_TOGGLE = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_FOLLOW = 3;
  localparam int SINK_HOLD = 4;

  logic        smp_valid;
  logic        smp_ready;
  logic [31:0] smp_data;
  logic        core_clk;
  logic        core_rst_n;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        host_clk;
  logic        host_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  valga_acq dut (
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_data  (smp_data),
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .host_clk  (host_clk),
    .host_rst_n(host_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run settings
  string test_name;
  string sink_name;
  int seed;
  real core_period;
  real host_phase;
  int error_count = 0;
  bit monitors_on = 1'b0;

  // Random numbers (xorshift, so that every simulator draws the same sequence)
  bit [31:0] random_state = 32'h1;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    error_count++;
    $error("%s", message);
  endfunction

  // Each clock reads its own settings, so that none starts before its period is set
  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.207;
    high = $floor(core_period * 500.0) / 1000.0;
    core_clk = 1'b0;
    forever begin
      #(core_period - high);
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
    end
  end

  // The host clock starts at a phase set by the seed
  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    host_phase = 0.31 + HOST_PERIOD * (real'(phase_seed) * 0.6180339887 - $floor(real'(phase_seed) * 0.6180339887));
    host_clk = 1'b0;
    #(host_phase);
    forever begin
      host_clk = 1'b1;
      #(HOST_PERIOD / 2.0);
      host_clk = 1'b0;
      #(HOST_PERIOD / 2.0);
    end
  end

  longint core_cycle = 0;
  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // ---------------------------------------------------------------------------------------------
  // Sample bus source

  bit [31:0] offer_queue [$];
  int offer_gap_percent = 0;
  bit dummy_stream = 1'b0;
  int dummy_gap_percent = 50;
  bit offering_queue = 1'b0;
  longint words_taken = 0;
  bit log_stream = 1'b0;
  bit [31:0] stream_words [$];
  longint stream_cycles [$];

  always @(posedge core_clk) begin
    if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
      words_taken++;
      if (log_stream) begin
        stream_words.push_back(smp_data);
        stream_cycles.push_back(core_cycle);
      end
      if (offering_queue)
        void'(offer_queue.pop_front());
    end
  end

  always @(negedge core_clk) begin
    offering_queue = 1'b0;
    if (offer_queue.size() > 0 && random_range(0, 99) >= offer_gap_percent) begin
      smp_valid = 1'b1;
      smp_data = offer_queue[0];
      offering_queue = 1'b1;
    end
    else if (offer_queue.size() == 0 && dummy_stream && random_range(0, 99) >= dummy_gap_percent) begin
      smp_valid = 1'b1;
      smp_data = random_word();
    end
    else begin
      smp_valid = 1'b0;
      smp_data = random_word();
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Result stream sink and stream rules

  int sink_mode = SINK_READY;
  bit [63:0] records [$];
  longint record_cycles [$];
  bit records_expected = 1'b0;
  bit records_ignored = 1'b0;
  bit valid_before = 1'b0;
  bit taken_before = 1'b0;
  bit [63:0] data_before = 64'h0;
  bit core_reset_struck = 1'b1;
  longint valid_cycles = 0;

  always @(negedge core_rst_n)
    core_reset_struck = 1'b1;

  always @(posedge core_clk) begin
    if (monitors_on) begin
      if (valid_before && !taken_before && !core_reset_struck) begin
        if (res_valid !== 1'b1)
          fail($sformatf("result stream: res_valid fell at cycle %0d before record %h was taken", core_cycle, data_before));
        else if (res_data !== data_before)
          fail($sformatf("result stream: res_data changed from %h to %h at cycle %0d before it was taken", data_before,
                         res_data, core_cycle));
      end
      if (res_valid === 1'b1) begin
        valid_cycles++;
        if (res_data[63:61] !== 3'b000)
          fail($sformatf("result stream: record %h at cycle %0d has nonzero bits 63:61", res_data, core_cycle));
      end
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        if (!records_expected && !records_ignored)
          fail($sformatf("result stream: unexpected record %h at cycle %0d", res_data, core_cycle));
        records.push_back(res_data);
        record_cycles.push_back(core_cycle);
      end
    end
    valid_before = (res_valid === 1'b1);
    taken_before = (res_valid === 1'b1 && res_ready === 1'b1);
    data_before = res_data;
    core_reset_struck = !core_rst_n;
  end

  always @(negedge core_clk) begin
    case (sink_mode)
      SINK_TOGGLE: res_ready = ~res_ready;
      SINK_RANDOM: res_ready = random_range(0, 99) < 40;
      SINK_FOLLOW: res_ready = valid_before;
      SINK_HOLD: res_ready = 1'b0;
      default: res_ready = 1'b1;
    endcase
  end

  // ---------------------------------------------------------------------------------------------
  // Port rules during and outside reset

  int core_running_edges = 0;
  bit ack_before = 1'b0;
  bit req_before = 1'b0;

  always @(posedge core_clk) begin
    if (monitors_on) begin
      if (!core_rst_n) begin
        if (smp_ready !== 1'b0)
          fail($sformatf("sample bus: smp_ready is %b during core reset at cycle %0d", smp_ready, core_cycle));
        if (res_valid !== 1'b0)
          fail($sformatf("result stream: res_valid is %b during core reset at cycle %0d", res_valid, core_cycle));
      end
      else if (core_running_edges >= SMP_READY_DELAY && smp_ready !== 1'b1)
        fail($sformatf("sample bus: smp_ready is %b outside reset at cycle %0d", smp_ready, core_cycle));
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out is %h with scan_en low at cycle %0d", scan_out, core_cycle));
    end
    core_running_edges = core_rst_n ? core_running_edges + 1 : 0;
  end

  always @(posedge host_clk) begin
    if (monitors_on) begin
      if (!host_rst_n && reg_ack !== 1'b0)
        fail($sformatf("register port: reg_ack is %b during host reset at %0t", reg_ack, $realtime));
      if (reg_ack === 1'b0 && reg_rdata !== 32'h0)
        fail($sformatf("register port: reg_rdata is %h while reg_ack is low at %0t", reg_rdata, $realtime));
      if (reg_ack === 1'b1 && !ack_before && !req_before && reg_req !== 1'b1)
        fail($sformatf("register port: reg_ack rose without a request at %0t", $realtime));
    end
    ack_before = (reg_ack === 1'b1);
    req_before = (reg_req === 1'b1);
  end

  // ---------------------------------------------------------------------------------------------
  // Register port

  bit abort_on_reset = 1'b0;

  // One process drives the port, because Verilator copies a task into every caller and the build grows with
  // each call
  bit access_request = 1'b0;
  bit access_write;
  bit [7:0] access_address;
  bit [31:0] access_data;
  bit access_at_once;
  bit [31:0] access_result;
  bit access_completed;

  always begin
    int waited;
    wait (access_request);
    access_completed = 1'b0;
    access_result = 32'h0;
    if (!access_at_once)
      @(negedge host_clk);
    reg_we = access_write;
    reg_addr = access_address;
    reg_wdata = access_write ? access_data : random_word();
    reg_req = 1'b1;

    // wait for the acknowledge
    waited = 0;
    while (reg_ack !== 1'b1 && access_request) begin
      @(negedge host_clk);
      waited++;
      if (abort_on_reset && !host_rst_n) begin
        reg_req = 1'b0;
        @(posedge host_rst_n);
        access_request = 1'b0;
      end
      else if (waited > ACK_LIMIT) begin
        fail($sformatf("register port: no acknowledge within %0d host cycles for %s of address %h at %0t", ACK_LIMIT,
                       access_write ? "a write" : "a read", access_address, $realtime));
        reg_req = 1'b0;
        access_request = 1'b0;
      end
    end

    // release
    if (access_request) begin
      access_result = reg_rdata;
      reg_req = 1'b0;
      reg_we = random_word() > 32'h8000_0000;
      reg_addr = 8'(random_word());
      reg_wdata = random_word();
      waited = 0;
      while (reg_ack !== 1'b0 && access_request) begin
        @(negedge host_clk);
        waited++;
        if (waited > ACK_LIMIT) begin
          fail($sformatf("register port: reg_ack still high %0d host cycles after reg_req fell at %0t", ACK_LIMIT,
                         $realtime));
          access_request = 1'b0;
        end
      end
      access_completed = access_request;
      access_request = 1'b0;
    end
  end

  task automatic register_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                                 output bit [31:0] read_data, output bit completed, input bit at_once = 1'b0);
    access_write = write;
    access_address = address;
    access_data = data;
    access_at_once = at_once;
    access_request = 1'b1;
    wait (!access_request);
    read_data = access_result;
    completed = access_completed;
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    bit completed;
    register_access(1'b1, address, data, ignored, completed);
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
    bit completed;
    register_access(1'b0, address, 32'h0, data, completed);
  endtask

  task automatic expect_register(input bit [7:0] address, input bit [31:0] expected, input string label,
                                 input bit at_once = 1'b0);
    bit [31:0] value;
    bit completed;
    register_access(1'b0, address, 32'h0, value, completed, at_once);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", label, address, value, expected));
  endtask

  // Every STATUS read obeys these, whatever the state
  function automatic void check_status_form(bit [31:0] status);
    if (status[31:15] !== 17'h0)
      fail($sformatf("STATUS %h has reserved bits set", status));
    if (status[3] && status !== STATUS_CORE_RESET)
      fail($sformatf("STATUS %h: CORE_RESET is set together with other fields", status));
    if (status[14:4] > 11'd1022)
      fail($sformatf("STATUS %h: PROGRESS %0d above 1,022", status, status[14:4]));
  endfunction

  task automatic read_status(output bit [31:0] status);
    reg_read(ADDR_STATUS, status);
    check_status_form(status);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Configuration and commands

  int config_first;
  int config_count;
  int config_start [SLOTS];

  function automatic int stored_first(int value);
    return (value >= 1022) ? value - 1022 : value;
  endfunction

  function automatic int stored_count(int value);
    return (value > 1021) ? 1021 : value;
  endfunction

  task automatic program_config(input int first, input int count, input int start [SLOTS]);
    reg_write(ADDR_FIRST, first);
    reg_write(ADDR_COUNT, count);
    for (int slot = 0; slot < SLOTS; slot++)
      reg_write(8'(ADDR_START + slot), start[slot]);
    config_first = stored_first(first);
    config_count = stored_count(count);
    for (int slot = 0; slot < SLOTS; slot++)
      config_start[slot] = start[slot] % 2048;
    expect_register(ADDR_FIRST, config_first, "configuration");
    expect_register(ADDR_COUNT, config_count, "configuration");
    for (int slot = 0; slot < SLOTS; slot++)
      expect_register(8'(ADDR_START + slot), config_start[slot], "configuration");
  endtask

  task automatic expect_reset_registers(input string label);
    expect_register(ADDR_ID, ID_VALUE, label);
    expect_register(ADDR_CTRL, 32'h0, label);
    expect_register(ADDR_FIRST, 32'h0, label);
    expect_register(ADDR_COUNT, 32'd1021, label);
    for (int slot = 0; slot < SLOTS; slot++)
      expect_register(8'(ADDR_START + slot), START_RESET[slot], label);
  endtask

  task automatic random_config(output int first, output int start [SLOTS]);
    first = random_range(0, 1021);
    for (int slot = 0; slot < SLOTS; slot++)
      start[slot] = random_range(0, 2047);
  endtask

  task automatic random_snapshot(output bit [31:0] words [WORDS]);
    for (int k = 0; k < WORDS; k++)
      words[k] = random_word();
  endtask

  // A command to an idle core shows BUSY at once
  task automatic send_command(input bit [31:0] command, input bit check_busy);
    bit [31:0] status;
    reg_write(ADDR_CTRL, command);
    if (check_busy) begin
      read_status(status);
      if (!status[0])
        fail($sformatf("STATUS %h read right after command %0d does not show BUSY", status, command));
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_host(input int cycles);
    repeat (cycles) @(negedge host_clk);
  endtask

  // Hold the sample bus idle, so that the next accepted word is one the bench chooses
  task automatic quiet_sample_bus();
    dummy_stream = 1'b0;
    wait_core(2);
  endtask

  task automatic offer_words(input bit [31:0] words [WORDS], input int extra, input int gap_percent);
    int waited;
    for (int k = 0; k < WORDS; k++)
      offer_queue.push_back(words[k]);
    for (int k = 0; k < extra; k++)
      offer_queue.push_back(~words[k]);
    offer_gap_percent = gap_percent;
    waited = 0;
    while (offer_queue.size() > 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 400000) begin
        fail("sample bus: words not accepted");
        offer_queue.delete();
      end
    end
  endtask

  // Capture of a known snapshot, with the bus idle until the command has crossed
  task automatic capture(input bit [31:0] command, input bit [31:0] words [WORDS], input int extra,
                         input int gap_percent);
    quiet_sample_bus();
    send_command(command, 1'b1);
    wait_core(CROSSING_CYCLES);
    offer_words(words, extra, gap_percent);
    dummy_stream = 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Reference, served by one process for the same reason as the register port

  bit model_request = 1'b0;
  bit [31:0] model_words [WORDS];
  int model_first;
  int model_count;
  int model_start [SLOTS];
  bit [63:0] model_records [SLOTS];

  always begin
    wait (model_request);
    search_records(model_words, model_first, model_count, model_start, model_records);
    model_request = 1'b0;
  end

  task automatic model_search(input bit [31:0] words [WORDS], input int first, input int count,
                              input int start [SLOTS], output bit [63:0] expected [SLOTS]);
    model_words = words;
    model_first = first;
    model_count = count;
    model_start = start;
    model_request = 1'b1;
    wait (!model_request);
    expected = model_records;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Searches

  task automatic expect_search();
    records.delete();
    record_cycles.delete();
    records_expected = 1'b1;
  endtask

  function automatic void compare_records(input string label, input bit [63:0] expected [SLOTS]);
    for (int slot = 0; slot < SLOTS && slot < records.size(); slot++) begin
      bit [63:0] got;
      bit [63:0] want;
      got = records[slot];
      want = expected[slot];
      if (got !== want)
        fail($sformatf("%s: record %0d at cycle %0d is %h, expected %h (best %0d/%0d, second %0d/%0d, phase %0d/%0d, offset %0d/%0d)",
                       label, slot, record_cycles[slot], got, want, got[23:0], want[23:0], got[47:24], want[47:24],
                       got[57:48], want[57:48], got[60:58], want[60:58]));
    end
  endfunction

  task automatic wait_records(input string label, input int limit);
    int waited;
    waited = 0;
    while (records.size() < SLOTS && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (records.size() < SLOTS)
      fail($sformatf("%s: %0d of 14 records after %0d cycles", label, records.size(), waited));
  endtask

  task automatic wait_done(input string label, input int count);
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!(status[2] && !status[0]) && polls < 100);
    if (!status[2] || status[0])
      fail($sformatf("%s: STATUS %h, DONE never set with BUSY clear", label, status));
    if (status[14:4] !== 11'(count + 1))
      fail($sformatf("%s: PROGRESS %0d at the end, expected %0d", label, status[14:4], count + 1));
    if (!status[1])
      fail($sformatf("%s: STATUS %h does not show SNAPSHOT after the search", label, status));
  endtask

  // Collect the fourteen records, check them, then check STATUS and that nothing follows
  task automatic finish_search(input string label, input int count, input bit [63:0] expected [SLOTS],
                               input string case_name = "");
    int limit;
    limit = (count + 2) * HYPOTHESIS_CYCLES + 40000;
    wait_records(label, limit);
    if (case_name.len() > 0)
      for (int slot = 0; slot < records.size() && slot < SLOTS; slot++)
        if (records[slot] !== expected[slot]) begin
          explain_case(case_name);
          break;
        end
    compare_records(label, expected);
    wait_done(label, count);
    wait_core(300);
    if (records.size() != SLOTS)
      fail($sformatf("%s: %0d records arrived, expected exactly 14", label, records.size()));
    else
      $display("%s: 14 records match, last at cycle %0d", label, record_cycles[SLOTS - 1]);
    records_expected = 1'b0;
  endtask

  task automatic capture_and_search(input string label, input bit [31:0] words [WORDS], input int first,
                                    input int count, input int start [SLOTS], input int extra, input int gap_percent);
    bit [63:0] expected [SLOTS];
    program_config(first, count, start);
    model_search(words, config_first, config_count, config_start, expected);
    expect_search();
    capture(CAPTURE | SEARCH, words, extra, gap_percent);
    finish_search(label, config_count, expected);
  endtask

  task automatic wait_progress(input int target);
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (int'(status[14:4]) < target && polls < 20000);
    if (int'(status[14:4]) < target)
      fail($sformatf("PROGRESS stuck at %0d, waiting for %0d", status[14:4], target));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets

  task automatic start_of_run_reset();
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    #(3.0 * RESET_MIN);
    monitors_on = 1'b1;
    #(RESET_MIN);
    core_rst_n = 1'b1;
    #(0.37 * core_period);
    host_rst_n = 1'b1;
    wait_host(20);
  endtask

  // With aligned set, the release falls on a falling edge of host_clk, so that a request raised at once is
  // seen by the first rising edge after the reset
  task automatic pulse_reset(input bit core, input bit host, input real length, input bit aligned = 1'b0);
    if (core)
      core_rst_n = 1'b0;
    if (host)
      host_rst_n = 1'b0;
    #(length);
    if (aligned)
      @(negedge host_clk);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
  endtask

  // After a core reset the status is clear and no operation goes on
  task automatic expect_core_cleared(input string label);
    bit [31:0] status;
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("%s: STATUS %h after the core reset, expected 0", label, status));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Cases from the generator

  bit [31:0] case_words [WORDS];
  bit [31:0] case_config [SLOTS + 2];
  bit [63:0] case_records [SLOTS];

  // Count the data lines of a hex file and check their form before $readmemh reads it
  function automatic bit check_hex_file(string path, int lines, int digits);
    int file;
    int count;
    string line;
    string text;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      return 1'b0;
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      text = "";
      for (int k = 0; k < line.len(); k++)
        if (line.getc(k) != " " && line.getc(k) != "\n" && line.getc(k) != "\r" && line.getc(k) != "\t")
          text = {text, string'(line.getc(k))};
      if (text.len() == 0 || text.substr(0, 1) == "//")
        continue;
      if ((digits > 0 && text.len() != digits) || text.len() > 16) begin
        fail($sformatf("case file %s: line '%s' is not %0d hex digits", path, text, digits));
        $fclose(file);
        return 1'b0;
      end
      for (int k = 0; k < text.len(); k++) begin
        byte c;
        c = text.getc(k);
        if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F"))) begin
          fail($sformatf("case file %s: line '%s' is not hexadecimal", path, text));
          $fclose(file);
          return 1'b0;
        end
      end
      count++;
    end
    $fclose(file);
    if (count != lines) begin
      fail($sformatf("case file %s has %0d data lines, expected %0d", path, count, lines));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit loaded);
    string folder;
    folder = {"tests/cases/", name, "/"};
    loaded = check_hex_file({folder, "snapshot.hex"}, WORDS, 8) && check_hex_file({folder, "config.hex"}, SLOTS + 2, 0)
             && check_hex_file({folder, "records.hex"}, SLOTS, 16);
    if (!loaded)
      return;
    $readmemh({folder, "snapshot.hex"}, case_words);
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "records.hex"}, case_records);
  endtask

  function automatic string side(bit agrees);
    string text;
    text = agrees ? "agrees with" : "differs from";
    return text;
  endfunction

  // On a mismatch, tell whether the bench's own reference sides with the case file or with the design
  task automatic explain_case(input string name);
    bit [63:0] reference [SLOTS];
    bit file_agrees;
    bit design_agrees;
    model_search(case_words, config_first, config_count, config_start, reference);
    file_agrees = 1'b1;
    design_agrees = records.size() >= SLOTS;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (reference[slot] !== case_records[slot])
        file_agrees = 1'b0;
      if (slot < records.size() && reference[slot] !== records[slot])
        design_agrees = 1'b0;
    end
    $display("case %s: the bench reference %s the case file and %s the design", name, side(file_agrees),
             side(design_agrees));
  endtask

  task automatic run_case(input string name);
    bit loaded;
    int start [SLOTS];
    load_case(name, loaded);
    if (!loaded)
      return;
    for (int slot = 0; slot < SLOTS; slot++)
      start[slot] = case_config[slot + 2];
    program_config(case_config[0], case_config[1], start);
    expect_search();
    capture(CAPTURE | SEARCH, case_words, 0, 0);
    finish_search({"case ", name}, config_count, case_records, name);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    bit loaded;
    int start [SLOTS];
    bit [31:0] status;
    int progress;
    longint stamps [$];
    longint best_spread;
    longint best_period;
    real mean;
    real middle;
    real sum_xy;
    real sum_xx;
    real tolerance;
    int intervals;
    bit completed;

    load_case("workload", loaded);
    if (!loaded)
      return;
    for (int slot = 0; slot < SLOTS; slot++)
      start[slot] = case_config[slot + 2];
    program_config(case_config[0], case_config[1], start);
    expect_search();
    capture(CAPTURE | SEARCH, case_words, 6, 0);

    // time-stamp every PROGRESS step, reading back to back
    progress = 0;
    @(negedge host_clk);
    do begin
      register_access(1'b0, ADDR_STATUS, 32'h0, status, completed, 1'b1);
      check_status_form(status);
      if (int'(status[14:4]) < progress)
        fail($sformatf("workload: PROGRESS went back from %0d to %0d", progress, status[14:4]));
      if (int'(status[14:4]) > config_count + 1)
        fail($sformatf("workload: PROGRESS %0d above COUNT+1", status[14:4]));
      if (int'(status[14:4]) > progress + 1 && progress > 0)
        fail($sformatf("workload: PROGRESS jumped from %0d to %0d between two reads", progress, status[14:4]));
      while (progress < int'(status[14:4])) begin
        stamps.push_back(core_cycle);
        progress++;
      end
    end while (!status[2] && core_cycle < 64'd4000000 && error_count == 0);

    finish_search("case workload", config_count, case_records, "workload");

    intervals = stamps.size() - 1;
    if (intervals < 4) begin
      fail("workload: fewer than five hypotheses completed");
      return;
    end

    // least-squares mean interval over all steps
    middle = real'(intervals) / 2.0;
    sum_xy = 0.0;
    sum_xx = 0.0;
    for (int step = 0; step <= intervals; step++) begin
      sum_xy += (real'(step) - middle) * real'(stamps[step] - stamps[0]);
      sum_xx += (real'(step) - middle) * (real'(step) - middle);
    end
    mean = sum_xy / sum_xx;

    // The host copy of PROGRESS moves in steps of the status crossing, so a step is seen up to some 20 cycles
    // late. The whole period that keeps every step time within the narrowest band is the one we report.
    best_spread = -1;
    for (longint period = $rtoi(mean) - 50; period <= $rtoi(mean) + 50; period++) begin
      longint low;
      longint high;
      low = stamps[0];
      high = stamps[0];
      for (int step = 1; step <= intervals; step++) begin
        if (stamps[step] - step * period < low)
          low = stamps[step] - step * period;
        if (stamps[step] - step * period > high)
          high = stamps[step] - step * period;
      end
      if (best_spread < 0 || high - low < best_spread) begin
        best_spread = high - low;
        best_period = period;
      end
    end
    $display("workload: %0d hypotheses, mean interval %.2f cycles, best whole period %0d (steps seen within %0d cycles)",
             stamps.size(), mean, best_period, best_spread);
    $display("FIGURE cycles_per_hypothesis %0d", best_period);
    if (best_period > HYPOTHESIS_CYCLES)
      fail($sformatf("workload: %0d cycles per hypothesis, the limit is %0d", best_period, HYPOTHESIS_CYCLES));

    // with a constant period the fitted mean lies within this much of it
    tolerance = 0.01;
    for (int step = 0; step <= intervals; step++)
      if (real'(step) > middle)
        tolerance += real'(best_spread) * (real'(step) - middle) / sum_xx;
    if (mean > real'(best_period) + tolerance || mean < real'(best_period) - tolerance)
      fail($sformatf("workload: mean interval %.2f does not fit a constant period of %0d", mean, best_period));
  endtask

  task automatic test_cases();
    string list;
    string name;
    if (!$value$plusargs("cases=%s", list))
      list = "strong";
    name = "";
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list.getc(k) == ":") begin
        if (name.len() > 0)
          run_case(name);
        name = "";
      end
      else
        name = {name, string'(list.getc(k))};
    end
  endtask

  // Words outside a capture are discarded, and a capture stores 1,024 consecutive words
  task automatic test_capture();
    bit [31:0] words [WORDS];
    bit [31:0] candidate [WORDS];
    bit [63:0] expected [SLOTS];
    bit [63:0] reference [SLOTS];
    bit [31:0] status;
    int first;
    int start [SLOTS];
    longint request_cycle;
    longint ack_cycle;
    int matched;
    int lowest;

    // back to back, with six more words that must not wrap onto the first ones
    dummy_gap_percent = 30;
    dummy_stream = 1'b1;
    wait_core(200);
    random_snapshot(words);
    random_config(first, start);
    capture_and_search("capture of 1,030 back-to-back words", words, first, 0, start, 6, 0);

    // capture alone with gaps after a dense stream, then search alone
    dummy_gap_percent = 0;
    wait_core(50);
    random_snapshot(words);
    random_config(first, start);
    program_config(first, 0, start);
    quiet_sample_bus();
    send_command(CAPTURE, 1'b1);
    wait_core(CROSSING_CYCLES);
    read_status(status);
    if (!status[0])
      fail($sformatf("capture: STATUS %h shows no BUSY while the capture waits for words", status));
    offer_words(words, 0, 60);
    dummy_stream = 1'b1;
    for (int poll = 0; poll < 20 && (poll == 0 || status[0]); poll++)
      read_status(status);
    if (status[0] || !status[1])
      fail($sformatf("capture: STATUS %h after the capture, expected SNAPSHOT without BUSY", status));
    wait_core(500);
    model_search(words, config_first, config_count, config_start, expected);
    expect_search();
    send_command(SEARCH, 1'b1);
    finish_search("capture with gaps, then search", config_count, expected);

    // command sent into a running stream, which stores 1,024 consecutive words starting in the window
    random_config(first, start);
    program_config(first, 0, start);
    stream_words.delete();
    stream_cycles.delete();
    log_stream = 1'b1;
    dummy_gap_percent = 50;
    dummy_stream = 1'b1;
    wait_core(20);
    records.delete();
    record_cycles.delete();
    records_expected = 1'b1;
    request_cycle = core_cycle;
    reg_write(ADDR_CTRL, CAPTURE | SEARCH);
    ack_cycle = core_cycle;
    wait_core(4000);
    log_stream = 1'b0;
    wait_records("capture from a running stream", 3 * HYPOTHESIS_CYCLES + 40000);
    wait_done("capture from a running stream", config_count);
    records_expected = 1'b0;
    lowest = 0;
    while (lowest < stream_cycles.size() && stream_cycles[lowest] < request_cycle)
      lowest++;
    matched = -1;
    for (int k = lowest; k < stream_words.size() - WORDS && stream_cycles[k] < ack_cycle + 64 && matched < 0; k++) begin
      for (int w = 0; w < WORDS; w++)
        candidate[w] = stream_words[k + w];
      model_search(candidate, config_first, config_count, config_start, reference);
      if (records.size() >= SLOTS) begin
        matched = k;
        for (int slot = 0; slot < SLOTS; slot++)
          if (records[slot] !== reference[slot])
            matched = -1;
      end
    end
    if (matched < 0)
      fail("capture from a running stream: no run of 1,024 consecutive words in the window gives the records");
    else
      $display("capture from a running stream: records match the words from cycle %0d (command acknowledged at %0d)",
               stream_cycles[matched], ack_cycle);
  endtask

  task automatic test_registers();
    bit [31:0] status;
    bit [31:0] words [WORDS];
    bit [31:0] other [WORDS];
    bit [63:0] expected [SLOTS];
    int first;
    int start [SLOTS];
    int later_first;
    int later_start [SLOTS];

    // identity and reset values
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("registers: STATUS %h after reset, expected 0", status));
    expect_reset_registers("registers after reset");

    // unmapped addresses read 0 and ignore writes
    for (int address = 0; address < 256; address++) begin
      if (address > ADDR_COUNT && (address < ADDR_START || address >= ADDR_START + SLOTS)) begin
        reg_write(8'(address), 32'hFFFF_FFFF);
        expect_register(8'(address), 32'h0, "unmapped address");
      end
    end
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_reset_registers("registers after writes to unmapped and read-only addresses");
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("registers: STATUS %h after a write to it, expected 0", status));

    // FIRST and COUNT write rules, reserved bits
    reg_write(ADDR_FIRST, 1021);
    expect_register(ADDR_FIRST, 1021, "FIRST write of 1,021");
    reg_write(ADDR_FIRST, 1022);
    expect_register(ADDR_FIRST, 0, "FIRST write of 1,022");
    reg_write(ADDR_FIRST, 1023);
    expect_register(ADDR_FIRST, 1, "FIRST write of 1,023");
    reg_write(ADDR_FIRST, 32'hFFFF_FFFF);
    expect_register(ADDR_FIRST, 1, "FIRST write of all ones");
    reg_write(ADDR_FIRST, 32'h0000_0155);
    expect_register(ADDR_FIRST, 32'h155, "FIRST write of 0x155");
    reg_write(ADDR_COUNT, 1021);
    expect_register(ADDR_COUNT, 1021, "COUNT write of 1,021");
    reg_write(ADDR_COUNT, 1022);
    expect_register(ADDR_COUNT, 1021, "COUNT write of 1,022");
    reg_write(ADDR_COUNT, 0);
    expect_register(ADDR_COUNT, 0, "COUNT write of 0");
    reg_write(ADDR_COUNT, 1023);
    expect_register(ADDR_COUNT, 1021, "COUNT write of 1,023");
    reg_write(ADDR_COUNT, 32'hFFFF_FFFF);
    expect_register(ADDR_COUNT, 1021, "COUNT write of all ones");
    reg_write(ADDR_COUNT, 32'h0000_02AA);
    expect_register(ADDR_COUNT, 32'h2AA, "COUNT write of 0x2AA");
    for (int slot = 0; slot < SLOTS; slot++) begin
      reg_write(8'(ADDR_START + slot), 32'hFFFF_F800 | (slot * 146 + 5));
      expect_register(8'(ADDR_START + slot), slot * 146 + 5, "START write with reserved bits set");
    end
    reg_write(8'(ADDR_START + 3), 32'hFFFF_FFFF);
    expect_register(8'(ADDR_START + 3), 32'h7FF, "START write of all ones");
    expect_register(ADDR_ID, ID_VALUE, "ID after register writes");

    // a capture waits for words and shows BUSY, and a search sent meanwhile is dropped
    random_snapshot(words);
    random_config(first, start);
    program_config(first, 0, start);
    quiet_sample_bus();
    send_command(CAPTURE, 1'b1);
    expect_register(ADDR_CTRL, 32'h0, "CTRL after a command");
    wait_core(CROSSING_CYCLES);
    read_status(status);
    if (status !== STATUS_BUSY)
      fail($sformatf("registers: STATUS %h while the capture waits, expected BUSY alone", status));
    reg_write(ADDR_CTRL, SEARCH);
    wait_core(CROSSING_CYCLES);
    offer_words(words, 0, 20);
    dummy_stream = 1'b1;
    wait_core(HYPOTHESIS_CYCLES + 6000);
    read_status(status);
    if (status !== STATUS_SNAPSHOT)
      fail($sformatf("registers: STATUS %h after a capture with a dropped search, expected SNAPSHOT alone", status));

    // a search of two hypotheses, with writes for the next one and a dropped command during it
    random_config(first, start);
    program_config(first, 1, start);
    model_search(words, config_first, config_count, config_start, expected);
    expect_search();
    send_command(SEARCH, 1'b1);
    wait_progress(1);
    random_config(later_first, later_start);
    program_config(later_first, 0, later_start);
    random_snapshot(other);
    send_command(CAPTURE | SEARCH, 1'b0);
    offer_words(other, 0, 0);
    finish_search("search with writes and a dropped command during it", 1, expected);
    model_search(words, config_first, config_count, config_start, expected);
    expect_search();
    send_command(SEARCH, 1'b1);
    finish_search("next search with the new configuration on the kept snapshot", 0, expected);

    // STATUS while the core domain is in reset
    core_rst_n = 1'b0;
    wait_host(8);
    read_status(status);
    if (status !== STATUS_CORE_RESET)
      fail($sformatf("registers: STATUS %h during core reset, expected CORE_RESET alone", status));
    expect_register(ADDR_FIRST, config_first, "FIRST during core reset");
    expect_register(ADDR_COUNT, config_count, "COUNT during core reset");
    core_rst_n = 1'b1;
    wait_host(12);
    expect_core_cleared("registers");
  endtask

  // Capture and search sent in the first host cycle after a reset. The command may be dropped while the host
  // still sees the core in reset, but if it runs it must run in full.
  task automatic command_at_once(input string label);
    bit [31:0] words [WORDS];
    bit [31:0] status;
    bit [63:0] expected [SLOTS];
    bit [31:0] ignored;
    bit completed;
    random_snapshot(words);
    model_search(words, config_first, config_count, config_start, expected);
    expect_search();
    register_access(1'b1, ADDR_CTRL, CAPTURE | SEARCH, ignored, completed, 1'b1);
    wait_core(CROSSING_CYCLES);
    offer_words(words, 0, 0);
    dummy_stream = 1'b1;
    wait_core(200);
    read_status(status);
    if (status[1]) begin
      $display("%s: the command in the first cycle after the reset ran", label);
      finish_search(label, config_count, expected);
    end
    else begin
      $display("%s: the command in the first cycle after the reset was dropped", label);
      records_expected = 1'b0;
      wait_core(HYPOTHESIS_CYCLES + 6000);
      expect_core_cleared(label);
    end
  endtask

  task automatic test_reset_core();
    bit [31:0] words [WORDS];
    bit [31:0] status;
    bit [63:0] expected [SLOTS];
    int first;
    int start [SLOTS];
    real phase;
    bit completed;

    // core reset in the middle of a search
    random_snapshot(words);
    random_config(first, start);
    program_config(first, 1, start);
    model_search(words, config_first, config_count, config_start, expected);
    expect_search();
    capture(CAPTURE | SEARCH, words, 0, 0);
    wait_progress(1);
    records_expected = 1'b0;
    phase = real'(random_range(0, 1000)) * core_period / 1000.0;
    #(phase);
    pulse_reset(1'b1, 1'b0, RESET_MIN, 1'b1);
    register_access(1'b0, ADDR_STATUS, 32'h0, status, completed, 1'b1);
    if (status !== 32'h0 && status !== STATUS_CORE_RESET)
      fail($sformatf("core reset: STATUS %h in the first access after the reset, expected 0 or CORE_RESET", status));
    wait_host(12);
    expect_core_cleared("core reset during a search");
    expect_register(ADDR_FIRST, config_first, "FIRST kept through a core reset");
    expect_register(ADDR_COUNT, config_count, "COUNT kept through a core reset");
    for (int slot = 0; slot < SLOTS; slot++)
      expect_register(8'(ADDR_START + slot), config_start[slot], "START kept through a core reset");
    wait_core(2 * HYPOTHESIS_CYCLES);
    expect_core_cleared("core reset during a search, later");

    // the design runs normally afterwards
    random_snapshot(words);
    random_config(first, start);
    capture_and_search("search after a core reset", words, first, 0, start, 0, 0);

    // core reset while a record waits for the sink
    sink_mode = SINK_HOLD;
    random_snapshot(words);
    random_config(first, start);
    program_config(first, 0, start);
    records.delete();
    records_expected = 1'b1;
    capture(CAPTURE | SEARCH, words, 0, 0);
    valid_cycles = 0;
    while (valid_cycles < 20 && core_cycle < 64'd3000000)
      @(negedge core_clk);
    pulse_reset(1'b1, 1'b0, RESET_MIN);
    sink_mode = SINK_RANDOM;
    records_expected = 1'b0;
    wait_core(2000);
    expect_core_cleared("core reset while a record waits");

    // core reset in the middle of a capture
    random_snapshot(words);
    random_config(first, start);
    program_config(first, 0, start);
    quiet_sample_bus();
    send_command(CAPTURE | SEARCH, 1'b1);
    wait_core(CROSSING_CYCLES);
    for (int k = 0; k < WORDS; k++)
      offer_queue.push_back(words[k]);
    offer_gap_percent = 0;
    wait_core(400);
    pulse_reset(1'b1, 1'b0, RESET_MIN);
    wait_core(2000);
    expect_core_cleared("core reset during a capture");
    dummy_stream = 1'b1;
    wait_core(HYPOTHESIS_CYCLES + 6000);
    expect_core_cleared("core reset during a capture, later");

    // a command written while the core domain is in reset is dropped
    core_rst_n = 1'b0;
    wait_host(6);
    quiet_sample_bus();
    reg_write(ADDR_CTRL, CAPTURE | SEARCH);
    read_status(status);
    if (status !== STATUS_CORE_RESET)
      fail($sformatf("core reset: STATUS %h after a command during core reset, expected CORE_RESET alone", status));
    wait_host(4);
    core_rst_n = 1'b1;
    wait_core(CROSSING_CYCLES);
    offer_words(words, 0, 0);
    dummy_stream = 1'b1;
    wait_core(200);
    expect_core_cleared("command written during core reset");

    // a command in the first host cycle after a core reset
    core_rst_n = 1'b0;
    quiet_sample_bus();
    pulse_reset(1'b1, 1'b0, RESET_MIN, 1'b1);
    command_at_once("command right after a core reset");

    // both resets together in the middle of a search
    random_snapshot(words);
    random_config(first, start);
    program_config(first, 1, start);
    model_search(words, config_first, config_count, config_start, expected);
    expect_search();
    capture(CAPTURE | SEARCH, words, 0, 0);
    wait_core(HYPOTHESIS_CYCLES / 2);
    records_expected = 1'b0;
    pulse_reset(1'b1, 1'b1, RESET_MIN, 1'b1);
    expect_register(ADDR_ID, ID_VALUE, "first access after both resets", 1'b1);
    wait_host(12);
    expect_core_cleared("both resets during a search");
    expect_reset_registers("registers after both resets");
    wait_core(2 * HYPOTHESIS_CYCLES);
    expect_core_cleared("both resets during a search, later");
    random_snapshot(words);
    random_config(first, start);
    capture_and_search("search after both resets", words, first, 0, start, 0, 0);
  endtask

  task automatic test_reset_host();
    bit [31:0] words [WORDS];
    bit [31:0] status;
    bit [63:0] expected [SLOTS];
    int first;
    int start [SLOTS];
    real phase;
    bit [31:0] value;
    bit completed;

    // host reset in the middle of a search, which runs to its end
    random_snapshot(words);
    random_config(first, start);
    program_config(first, 1, start);
    model_search(words, config_first, config_count, config_start, expected);
    expect_search();
    capture(CAPTURE | SEARCH, words, 0, 0);
    wait_progress(1);
    phase = real'(random_range(0, 1000)) * HOST_PERIOD / 1000.0;
    #(phase);
    pulse_reset(1'b0, 1'b1, RESET_MIN, 1'b1);
    expect_register(ADDR_FIRST, 32'h0, "first access after a host reset", 1'b1);
    expect_reset_registers("registers after a host reset");
    wait_host(12);
    read_status(status);
    if (status[0] || status[2] || status[3] || !status[1])
      fail($sformatf("host reset: STATUS %h during the search, expected SNAPSHOT without BUSY or DONE", status));
    finish_search("search through a host reset", 1, expected);

    // host reset while the records go out to a slow sink
    sink_mode = SINK_RANDOM;
    random_snapshot(words);
    random_config(first, start);
    program_config(first, 0, start);
    model_search(words, config_first, config_count, config_start, expected);
    expect_search();
    capture(CAPTURE | SEARCH, words, 0, 0);
    while (records.size() < 3 && core_cycle < 64'd3000000)
      @(negedge core_clk);
    pulse_reset(1'b0, 1'b1, RESET_MIN);
    finish_search("records through a host reset", 0, expected);

    // host reset during a capture, after which the search still uses the configuration of its command
    random_snapshot(words);
    random_config(first, start);
    program_config(first, 0, start);
    model_search(words, config_first, config_count, config_start, expected);
    expect_search();
    quiet_sample_bus();
    send_command(CAPTURE | SEARCH, 1'b1);
    wait_core(CROSSING_CYCLES);
    fork
      offer_words(words, 0, 50);
      begin
        wait_core(700);
        pulse_reset(1'b0, 1'b1, RESET_MIN);
      end
    join
    dummy_stream = 1'b1;
    finish_search("capture and search through a host reset", 0, expected);

    // host reset while an access waits for its acknowledge
    abort_on_reset = 1'b1;
    fork
      register_access(1'b0, ADDR_STATUS, 32'h0, value, completed);
      begin
        @(posedge reg_req);
        #(0.3 * HOST_PERIOD);
        pulse_reset(1'b0, 1'b1, RESET_MIN, 1'b1);
      end
    join
    abort_on_reset = 1'b0;
    register_access(1'b1, ADDR_COUNT, 32'h0, value, completed, 1'b1);
    expect_register(ADDR_COUNT, 32'h0, "write in the first access after a host reset");
    expect_register(ADDR_ID, ID_VALUE, "ID after a host reset during an access");
    expect_register(ADDR_FIRST, 32'h0, "FIRST after a host reset during an access");
    read_status(status);
    if (status !== (STATUS_SNAPSHOT | STATUS_DONE | 32'h10))
      fail($sformatf("host reset: STATUS %h after a host reset in an access, expected SNAPSHOT, DONE, PROGRESS 1", status));

    // the design runs normally afterwards
    sink_mode = SINK_TOGGLE;
    random_snapshot(words);
    random_config(first, start);
    capture_and_search("search after host resets", words, first, 0, start, 0, 0);
  endtask

  // A reset swept over the transfer of a command between the clocks
  task automatic test_reset_sweep();
    bit [31:0] words [WORDS];
    bit [31:0] status;
    bit [63:0] expected [SLOTS];
    int first;
    int start [SLOTS];
    int first_b;
    int start_b [SLOTS];
    bit [31:0] ignored;
    bit completed;
    bit released;
    real delay;
    real step;
    int taken;
    int dropped;
    int in_a_row;
    int points;
    string outcome;

    step = 4.3;
    random_snapshot(words);
    random_config(first, start);
    capture_and_search("sweep set-up search", words, first, 0, start, 0, 0);
    random_config(first_b, start_b);
    program_config(first_b, 0, start_b);
    model_search(words, config_first, config_count, config_start, expected);

    // host reset, after which the core runs the search with the new configuration or not at all
    taken = 0;
    dropped = 0;
    in_a_row = 0;
    outcome = "";
    for (int point = 0; point < 80 && in_a_row < 8; point++) begin
      delay = real'(point) * step;
      if (point > 0)
        program_config(first_b, 0, start_b);
      expect_search();
      abort_on_reset = 1'b1;
      fork
        register_access(1'b1, ADDR_CTRL, SEARCH, ignored, completed);
        begin
          @(posedge reg_req);
          #(delay);
          pulse_reset(1'b0, 1'b1, RESET_MIN, 1'b1);
        end
      join
      abort_on_reset = 1'b0;
      expect_register(ADDR_FIRST, 32'h0, "first access after a host reset", 1'b1);
      wait_host(20);
      read_status(status);
      if (status[0] || status[3])
        fail($sformatf("host reset sweep at %.1f ns: STATUS %h shows BUSY or CORE_RESET", delay, status));
      if (status[2]) begin
        records_expected = 1'b0;
        dropped++;
        in_a_row = 0;
        outcome = {outcome, "-"};
        if (status[14:4] !== 11'd1)
          fail($sformatf("host reset sweep at %.1f ns: PROGRESS %0d after a dropped command", delay, status[14:4]));
      end
      else begin
        taken++;
        in_a_row++;
        outcome = {outcome, "S"};
        finish_search($sformatf("host reset %.1f ns into the command", delay), 0, expected);
      end
    end
    $display("host reset sweep, %.1f ns steps from the request: %s (S search ran, - dropped)", step, outcome);
    if (taken == 0 || dropped == 0)
      fail("host reset sweep: the sweep did not cross the transfer");

    // core reset, which always drops the command, after which the handshake recovers
    pulse_reset(1'b1, 1'b0, RESET_MIN);
    wait_host(12);
    expect_core_cleared("core reset sweep set-up");
    program_config(first_b, 0, start_b);
    points = 60;
    abort_on_reset = 1'b1;
    for (int point = 0; point < points; point++) begin
      bit both;
      delay = real'(point) * step;
      both = (point % 10 == 7);
      quiet_sample_bus();
      released = 1'b0;
      fork
        begin
          register_access(1'b1, ADDR_CTRL, CAPTURE | SEARCH, ignored, completed);

          // status reads around the reset see the command's BUSY, CORE_RESET alone, or the cleared value
          while (!released) begin
            register_access(1'b0, ADDR_STATUS, 32'h0, status, completed);
            check_status_form(status);
            if (status !== 32'h0 && status !== STATUS_BUSY && status !== STATUS_CORE_RESET)
              fail($sformatf("core reset sweep at %.1f ns: STATUS %h", delay, status));
          end
        end
        begin
          @(posedge reg_req);
          #(delay);
          pulse_reset(1'b1, both, RESET_MIN);
          released = 1'b1;
        end
      join
      wait_host(12);
      expect_core_cleared($sformatf("core reset sweep at %.1f ns", delay));
      if (both) begin
        expect_reset_registers("registers after both resets");
        program_config(first_b, 0, start_b);
      end
      else
        expect_register(ADDR_FIRST, config_first, "FIRST kept through a core reset");
      offer_words(words, 0, 0);
      wait_core(50);
      expect_core_cleared($sformatf("core reset sweep at %.1f ns, after words", delay));
    end
    abort_on_reset = 1'b0;
    $display("core reset sweep: %0d points %.1f ns apart from the request, both resets at every tenth, command dropped at each",
             points, step);
    dummy_stream = 1'b1;
    random_config(first, start);
    random_snapshot(words);
    capture_and_search("search after the core reset sweep", words, first, 0, start, 0, 0);
  endtask

  // Random traffic, then a reset of a random kind at a random instant
  bit traffic_stop = 1'b0;

  task automatic random_traffic();
    bit [31:0] value;
    bit completed;
    int choice;
    while (!traffic_stop) begin
      choice = random_range(0, 99);
      if (choice < 25)
        register_access(1'b1, ADDR_FIRST, random_range(0, 1023), value, completed);
      else if (choice < 35)
        register_access(1'b1, ADDR_COUNT, random_range(0, 1), value, completed);
      else if (choice < 55)
        register_access(1'b1, 8'(ADDR_START + random_range(0, SLOTS - 1)), random_word(), value, completed);
      else if (choice < 62)
        register_access(1'b1, ADDR_CTRL, random_range(1, 3), value, completed);
      else if (choice < 64)
        register_access(1'b1, 8'(32 + random_range(0, 200)), random_word(), value, completed);
      else if (choice < 90) begin
        register_access(1'b0, ADDR_STATUS, 32'h0, value, completed);
        if (completed)
          check_status_form(value);
      end
      else
        register_access(1'b0, 8'(random_range(0, 255)), 32'h0, value, completed);
      wait_host(random_range(0, 20));
    end
  endtask

  task automatic test_random_reset();
    bit [31:0] words [WORDS];
    int first;
    int start [SLOTS];
    int kind;
    int rounds;
    real length;
    string kinds [3];

    kinds = '{"core", "host", "both"};
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 3;
    for (int round = 0; round < rounds; round++) begin
      kind = random_range(0, 2);
      length = RESET_MIN + real'(random_range(0, 400));
      reg_write(ADDR_COUNT, 0);
      records_ignored = 1'b1;
      sink_mode = SINK_RANDOM;
      dummy_gap_percent = random_range(0, 90);
      dummy_stream = 1'b1;
      traffic_stop = 1'b0;
      abort_on_reset = 1'b1;
      fork
        random_traffic();
        begin
          wait_core(random_range(2000, 30000));
          #(real'(random_range(0, 1000)) * 0.0197);
          traffic_stop = 1'b1;
          pulse_reset(kind != 1, kind != 0, length);
        end
      join
      abort_on_reset = 1'b0;
      $display("random reset round %0d: %s reset of %.0f ns at cycle %0d", round, kinds[kind], length, core_cycle);
      wait_host(12);
      if (kind != 1) begin
        records_ignored = 1'b0;
        expect_core_cleared("random traffic then a core reset");
      end
      if (kind != 0) begin
        expect_register(ADDR_FIRST, 32'h0, "FIRST after a host reset");
        expect_register(ADDR_COUNT, 32'd1021, "COUNT after a host reset");
      end
      if (kind == 1) begin
        // whatever the core was doing runs to its end first
        wait_core(3 * HYPOTHESIS_CYCLES + 12000);
        records_ignored = 1'b0;
      end
      sink_mode = SINK_FOLLOW;
      random_snapshot(words);
      random_config(first, start);
      capture_and_search($sformatf("search after random reset round %0d", round), words, first, 0, start, 0, 0);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run

  longint watchdog_cycles = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("sink=%s", sink_name))
      sink_name = "ready";
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h5bd1_e995);
    void'(random_word());

    case (sink_name)
      "toggle": sink_mode = SINK_TOGGLE;
      "random": sink_mode = SINK_RANDOM;
      "follow": sink_mode = SINK_FOLLOW;
      default: sink_mode = SINK_READY;
    endcase

    // idle inputs, both resets asserted
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 32'h0;
    res_ready = 1'b0;
    smp_valid = 1'b0;
    smp_data = 32'h0;
    dummy_stream = 1'b1;
    dummy_gap_percent = 50;
    build_tables();
    $timeformat(-9, 1, " ns", 12);

    #1;
    $display("test %s, seed %0d, core_clk %.3f ns, host_clk %.1f ns from %.3f ns, sink %s", test_name, seed,
             core_period, HOST_PERIOD, host_phase, sink_name);
    start_of_run_reset();

    case (test_name)
      "workload": test_workload();
      "cases": test_cases();
      "capture": test_capture();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_host": test_reset_host();
      "reset_sweep": test_reset_sweep();
      "random_reset": test_random_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  // Watchdog, about twice the length of each test
  initial begin
    string name;
    int rounds;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 3;
    case (name)
      "capture", "registers", "reset_host": watchdog_cycles = 150000;
      "random_reset": watchdog_cycles = 100000 * rounds;
      default: watchdog_cycles = 450000;
    endcase
    wait (core_cycle >= watchdog_cycles);
    $display("BENCH FAIL: watchdog after %0d core cycles in test %s", core_cycle, test_name);
    $error("watchdog");
    $finish;
  end

endmodule
