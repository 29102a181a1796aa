// Unit testbench of valga_regs with a behavioural core
`timescale 1ns/1ps

module valga_regs_tb;

    localparam int REPORT_LIMIT = 10;
    localparam int SLOTS = 14;
    localparam logic [31:0] BLOCK_ID = 32'h5641_4301;
    localparam int START_RESET [SLOTS] = '{1095, 1236, 1377, 1517, 1658, 1798, 1939,
                                           32, 172, 313, 454, 594, 735, 875};

    localparam logic [7:0] ADDR_ID     = 8'h00;
    localparam logic [7:0] ADDR_CTRL   = 8'h01;
    localparam logic [7:0] ADDR_STATUS = 8'h02;
    localparam logic [7:0] ADDR_FIRST  = 8'h03;
    localparam logic [7:0] ADDR_COUNT  = 8'h04;
    localparam logic [7:0] ADDR_START  = 8'h10;

    localparam logic [31:0] STATUS_BUSY       = 32'h1;
    localparam logic [31:0] STATUS_SNAPSHOT   = 32'h2;
    localparam logic [31:0] STATUS_DONE       = 32'h4;
    localparam logic [31:0] STATUS_CORE_RESET = 32'h8;

    logic           host_clk = 1'b0;
    logic           core_clk = 1'b0;
    logic           host_rst_n = 1'b0;
    logic           core_rst_n = 1'b0;
    logic           host_reset_n;
    logic           core_reset_n;

    logic           reg_req = 1'b0;
    logic           reg_we = 1'b0;
    logic [7:0]     reg_addr = '0;
    logic [31:0]    reg_wdata = '0;
    logic           reg_ack;
    logic [31:0]    reg_rdata;

    logic           cmd_valid;
    logic           cmd_capture;
    logic           cmd_search;
    logic [9:0]     cfg_first;
    logic [9:0]     cfg_count;
    logic [153:0]   cfg_start;
    logic           st_busy;
    logic           st_snapshot;
    logic           st_done;
    logic [10:0]    st_progress;

    int passed = 0;
    int failed = 0;
    int errors = 0;

    always #10 host_clk = ~host_clk;
    always #6.1035 core_clk = ~core_clk;

    valga_reset_sync u_host_reset (
        .clk       (host_clk),
        .rst_in_n  (host_rst_n),
        .test_mode (1'b0),
        .rst_out_n (host_reset_n)
    );

    valga_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (1'b0),
        .rst_out_n (core_reset_n)
    );

    valga_regs dut (
        .host_clk     (host_clk),
        .host_reset_n (host_reset_n),
        .host_rst_n   (host_rst_n),
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .core_rst_n   (core_rst_n),
        .test_mode    (1'b0),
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

    // Behavioural core: an idle core takes a command and stays busy for busy_cycles
    int          busy_cycles = 40;
    int          remaining;
    logic        op_capture;
    logic        op_search;
    int          commands_seen = 0;
    int          commands_taken = 0;
    realtime     last_command_time = 0;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            st_busy     <= 1'b0;
            st_snapshot <= 1'b0;
            st_done     <= 1'b0;
            st_progress <= '0;
            remaining   <= 0;
            op_capture  <= 1'b0;
            op_search   <= 1'b0;
        end else if (cmd_valid && !st_busy && (cmd_capture || cmd_search)) begin
            st_busy    <= 1'b1;
            remaining  <= busy_cycles;
            op_capture <= cmd_capture;
            op_search  <= cmd_search;

            if (cmd_search) begin
                st_done     <= 1'b0;
                st_progress <= '0;
            end
        end else if (st_busy) begin
            if (remaining == 0) begin
                st_busy <= 1'b0;

                if (op_capture) begin
                    st_snapshot <= 1'b1;
                end

                if (op_search) begin
                    st_done <= 1'b1;
                end
            end else begin
                remaining <= remaining - 1;

                if (op_search) begin
                    st_progress <= st_progress + 11'd1;
                end
            end
        end
    end

    // Every configuration a CTRL write has sent
    typedef struct packed {
        logic         capture;
        logic         search;
        logic [9:0]   first;
        logic [9:0]   count;
        logic [153:0] start;
    } command_t;

    command_t    sent [$];
    logic [9:0]  expect_first;
    logic [9:0]  expect_count;
    logic [10:0] expect_start [SLOTS];

    function automatic command_t expected_command(input logic [1:0] bits);
        command_t command;

        command.capture = bits[0];
        command.search = bits[1];
        command.first = expect_first;
        command.count = expect_count;

        for (int slot = 0; slot < SLOTS; slot++) begin
            command.start[11*slot +: 11] = expect_start[slot];
        end

        return command;
    endfunction

    task automatic reset_expectations();
        expect_first = 10'd0;
        expect_count = 10'd1021;

        for (int slot = 0; slot < SLOTS; slot++) begin
            expect_start[slot] = 11'(START_RESET[slot]);
        end
    endtask

    // Command monitor: the core copy is always one of the configurations sent
    always @(posedge core_clk) begin
        if (cmd_valid === 1'b1) begin
            command_t got;
            logic     found;

            got = {cmd_capture, cmd_search, cfg_first, cfg_count, cfg_start};
            found = 1'b0;

            foreach (sent[index]) begin
                if (sent[index] === got) begin
                    found = 1'b1;
                end
            end

            if (!found) begin
                if (errors < REPORT_LIMIT) begin
                    $display("%t: core took a configuration that was never sent", $time);
                end
                errors++;
            end

            commands_seen++;
            last_command_time = $realtime;

            if (!st_busy) begin
                commands_taken++;
            end
        end
    end

    // Status monitor: the host copy is cleared or holds a word the core presented
    bit presented [logic [14:0]];

    always @(posedge core_clk) begin
        if (core_reset_n === 1'b1) begin
            presented[{dut.echo_q, st_progress, st_done, st_snapshot, st_busy}] = 1'b1;
        end
    end

    always @(posedge host_clk) begin
        if (host_reset_n === 1'b1 && dut.status_q !== '0 && !presented.exists(dut.status_q)) begin
            if (errors < REPORT_LIMIT) begin
                $display("%t: host status copy %h was never presented", $time, dut.status_q);
            end
            errors++;
        end
    end

    // Status delay: a steady core status reaches the host copy within 32 host cycles
    localparam realtime STATUS_DELAY = 32 * 20.0;

    logic [14:0] core_status = '0;
    realtime     core_status_time = 0;
    realtime     reset_end_time = 0;
    realtime     worst_status_delay = 0;
    logic        status_pending = 1'b0;

    always @(posedge core_clk) begin
        if (core_reset_n === 1'b1 && {dut.echo_q, st_progress, st_done, st_snapshot, st_busy} !== core_status) begin
            core_status = {dut.echo_q, st_progress, st_done, st_snapshot, st_busy};
            core_status_time = $realtime;
            status_pending = 1'b1;
        end
    end

    always @(posedge host_clk) begin
        realtime since;

        if (!(core_rst_n && host_rst_n)) begin
            reset_end_time = $realtime;
        end

        since = $realtime - ((core_status_time > reset_end_time) ? core_status_time : reset_end_time);

        if (status_pending && dut.status_q === core_status) begin
            status_pending = 1'b0;

            if ($realtime - core_status_time > worst_status_delay) begin
                worst_status_delay = $realtime - core_status_time;
            end
        end

        if (host_reset_n === 1'b1 && since > STATUS_DELAY
                && dut.status_q !== core_status) begin
            if (errors < REPORT_LIMIT) begin
                $display("%t: host status copy %h still differs from %h", $time, dut.status_q, core_status);
            end
            errors++;
        end
    end

    // Register port rules
    always @(posedge host_clk) begin
        #1;

        if (reg_ack !== 1'b1 && reg_rdata !== '0) begin
            if (errors < REPORT_LIMIT) begin
                $display("%t: reg_rdata %h while reg_ack is low", $time, reg_rdata);
            end
            errors++;
        end

        if (host_reset_n === 1'b0 && reg_ack !== 1'b0 && $time > 50) begin
            if (errors < REPORT_LIMIT) begin
                $display("%t: reg_ack high in host reset", $time);
            end
            errors++;
        end
    end

    // Host accesses, abandoned when the host is reset
    realtime last_ack_time;

    task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic completed);
        int cycles;

        completed = 1'b0;
        read_data = '0;
        @(posedge host_clk);
        #1;

        if (!host_reset_n) begin
            return;
        end

        reg_req = 1'b1;
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        cycles = 0;

        do begin
            @(posedge host_clk);
            #1;
            cycles++;

            if (!host_rst_n) begin
                reg_req = 1'b0;
                return;
            end
        end while (reg_ack !== 1'b1 && cycles < 2000);

        if (reg_ack !== 1'b1) begin
            $display("%t: access to %h not acknowledged", $time, address);
            errors++;
            reg_req = 1'b0;
            return;
        end

        last_ack_time = $realtime;
        read_data = reg_rdata;
        reg_req = 1'b0;
        cycles = 0;

        do begin
            @(posedge host_clk);
            #1;
            cycles++;

            if (!host_rst_n) begin
                return;
            end
        end while (reg_ack !== 1'b0 && cycles < 2000);

        if (reg_ack !== 1'b0) begin
            $display("%t: reg_ack stuck high", $time);
            errors++;
            return;
        end

        completed = 1'b1;
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        logic        completed;

        if (address == ADDR_CTRL && data[1:0] != 2'b00) begin
            sent.push_back(expected_command(data[1:0]));
        end

        access(1'b1, address, data, ignored, completed);

        if (completed) begin
            if (address == ADDR_FIRST) begin
                expect_first = (data[9:0] >= 10'd1022) ? data[9:0] - 10'd1022 : data[9:0];
            end else if (address == ADDR_COUNT) begin
                expect_count = (data[9:0] > 10'd1021) ? 10'd1021 : data[9:0];
            end else if (address >= ADDR_START && address < ADDR_START + 8'(SLOTS)) begin
                expect_start[4'(address - ADDR_START)] = data[10:0];
            end
        end
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] data);
        logic completed;

        access(1'b0, address, '0, data, completed);
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [31:0] value);
        logic [31:0] data;

        read_register(address, data);

        if (data !== value) begin
            if (errors < REPORT_LIMIT) begin
                $display("%t: register %h reads %h, expected %h", $time, address, data, value);
            end
            errors++;
        end
    endtask

    task automatic expect_configuration();
        expect_register(ADDR_FIRST, {22'd0, expect_first});
        expect_register(ADDR_COUNT, {22'd0, expect_count});

        for (int slot = 0; slot < SLOTS; slot++) begin
            expect_register(ADDR_START + 8'(slot), {21'd0, expect_start[slot]});
        end
    endtask

    // Poll STATUS until BUSY clears
    task automatic wait_idle(input int limit, output logic [31:0] status);
        int reads;

        reads = 0;

        do begin
            read_register(ADDR_STATUS, status);
            reads++;
        end while ((status & STATUS_BUSY) != 0 && reads < limit);

        if ((status & STATUS_BUSY) != 0) begin
            $display("%t: BUSY did not clear", $time);
            errors++;
        end
    endtask

    task automatic randomize_configuration();
        write_register(ADDR_FIRST, $urandom_range(0, 1023));
        write_register(ADDR_COUNT, $urandom_range(0, 1023));

        for (int slot = 0; slot < SLOTS; slot++) begin
            write_register(ADDR_START + 8'(slot), $urandom);
        end
    endtask

    task automatic check(input string name);
        if (errors == 0) begin
            $display("%s: pass", name);
            passed++;
        end else begin
            $display("%s: %0d errors", name, errors);
            failed++;
        end

        errors = 0;
    endtask

    // Tests
    task automatic test_accesses();
        expect_register(ADDR_ID, BLOCK_ID);
        expect_register(ADDR_CTRL, 32'd0);
        expect_register(ADDR_STATUS, 32'd0);
        expect_configuration();

        expect_register(8'h05, 32'd0);
        expect_register(8'h0F, 32'd0);
        expect_register(8'h1E, 32'd0);
        expect_register(8'h1F, 32'd0);
        expect_register(8'h20, 32'd0);
        expect_register(8'hFF, 32'd0);

        // Read-only and unmapped writes are ignored
        write_register(ADDR_ID, 32'h1234_5678);
        write_register(ADDR_STATUS, 32'hFFFF_FFFF);
        write_register(8'h05, 32'hFFFF_FFFF);
        write_register(8'h1E, 32'hFFFF_FFFF);
        write_register(8'hFF, 32'hFFFF_FFFF);
        expect_register(ADDR_ID, BLOCK_ID);
        expect_register(ADDR_STATUS, 32'd0);
        expect_configuration();

        if (commands_seen != 0) begin
            $display("a command reached the core without a CTRL write");
            errors++;
        end

        // FIRST and COUNT limits, reserved bits
        write_register(ADDR_FIRST, 32'd500);
        expect_configuration();
        write_register(ADDR_FIRST, 32'd1021);
        expect_configuration();
        write_register(ADDR_FIRST, 32'd1022);
        expect_configuration();
        write_register(ADDR_FIRST, 32'd1023);
        expect_configuration();
        write_register(ADDR_FIRST, 32'hFFFF_FC05);
        expect_configuration();
        write_register(ADDR_COUNT, 32'd7);
        expect_configuration();
        write_register(ADDR_COUNT, 32'd1022);
        expect_configuration();
        write_register(ADDR_COUNT, 32'd1023);
        expect_configuration();
        write_register(ADDR_START, 32'hFFFF_FFFF);
        write_register(ADDR_START + 8'd13, 32'h0000_0123);
        expect_configuration();
        randomize_configuration();
        expect_configuration();

        // A CTRL write without a command bit sends nothing
        write_register(ADDR_CTRL, 32'hFFFF_FFFC);
        expect_register(ADDR_STATUS, 32'd0);
        repeat (40) @(posedge host_clk);

        if (commands_seen != 0) begin
            $display("a CTRL write without a command reached the core");
            errors++;
        end
    endtask

    task automatic test_command();
        logic [31:0] status;
        int          seen;

        busy_cycles = 200;
        seen = commands_seen;
        randomize_configuration();
        write_register(ADDR_CTRL, 32'h3);
        read_register(ADDR_STATUS, status);

        if ((status & STATUS_BUSY) == 0) begin
            $display("BUSY not set right after the command write");
            errors++;
        end

        wait_idle(100, status);

        if (commands_seen != seen + 1 || status != (STATUS_SNAPSHOT | STATUS_DONE | (32'd200 << 4))) begin
            $display("after a capture and search: %0d commands, STATUS %h", commands_seen - seen, status);
            errors++;
        end

        // A command to a busy core is dropped and BUSY holds until the running one ends
        busy_cycles = 400;
        seen = commands_taken;
        write_register(ADDR_CTRL, 32'h2);
        write_register(ADDR_CTRL, 32'h1);

        if (last_command_time > last_ack_time) begin
            $display("second CTRL write acknowledged before the first command crossed");
            errors++;
        end

        wait_idle(100, status);

        if (commands_taken != seen + 1 || status != (STATUS_SNAPSHOT | STATUS_DONE | (32'd400 << 4))) begin
            $display("busy core: %0d commands taken, STATUS %h", commands_taken - seen, status);
            errors++;
        end

        // A short command still reads BUSY after its write
        busy_cycles = 0;

        for (int trial = 0; trial < 20; trial++) begin
            write_register(ADDR_CTRL, 32'h1);
            read_register(ADDR_STATUS, status);

            if ((status & STATUS_BUSY) == 0) begin
                $display("BUSY not seen after a short command");
                errors++;
            end

            wait_idle(20, status);
        end
    endtask

    task automatic test_core_reset_idle();
        int seen;

        seen = commands_seen;
        core_rst_n = 1'b0;
        repeat (4) @(posedge host_clk);
        expect_register(ADDR_STATUS, STATUS_CORE_RESET);
        write_register(ADDR_CTRL, 32'h3);
        expect_register(ADDR_STATUS, STATUS_CORE_RESET);
        repeat (10) @(posedge host_clk);
        core_rst_n = 1'b1;
        repeat (20) @(posedge host_clk);
        expect_register(ADDR_STATUS, 32'd0);

        if (commands_seen != seen) begin
            $display("a command written in core reset reached the core");
            errors++;
        end

        expect_configuration();
    endtask

    // One reset pulse at an offset from a CTRL write
    task automatic reset_during_command(input logic host_side, input real offset, input int length);
        logic [31:0] status;
        logic        writer_done;
        realtime     reset_time;

        busy_cycles = 30;
        writer_done = 1'b0;

        fork
            begin
                write_register(ADDR_CTRL, 32'h2);
                writer_done = 1'b1;
            end

            begin
                @(posedge host_clk);
                #(1 + offset);
                reset_time = $realtime;

                if (host_side) begin
                    host_rst_n = 1'b0;
                    #(length);
                    host_rst_n = 1'b1;
                end else begin
                    // STATUS reads CORE_RESET alone once the reset is seen
                    core_rst_n = 1'b0;
                    wait (writer_done);
                    repeat (4) @(posedge host_clk);
                    expect_register(ADDR_STATUS, STATUS_CORE_RESET);
                    if ($realtime < reset_time + length) begin
                        #(reset_time + length - $realtime);
                    end

                    core_rst_n = 1'b1;
                end
            end
        join

        if (host_side) begin
            reset_expectations();
        end

        // The first access after the reset is served normally
        wait (core_reset_n === 1'b1 && host_reset_n === 1'b1);
        wait_idle(100, status);

        if (!host_side && (status & ~STATUS_CORE_RESET) != 32'd0) begin
            $display("%t: STATUS %h after core reset", $time, status);
            errors++;
        end

        // Then the next command runs normally
        randomize_configuration();
        write_register(ADDR_CTRL, 32'h2);
        read_register(ADDR_STATUS, status);

        if ((status & STATUS_BUSY) == 0) begin
            $display("%t: BUSY not set after the reset", $time);
            errors++;
        end

        wait_idle(100, status);

        if (status[3:0] != 4'(STATUS_DONE)) begin
            $display("%t: STATUS %h after a search following the reset", $time, status);
            errors++;
        end

        expect_configuration();
    endtask

    // Core reset in the middle of a status transfer, checked by the status monitor
    task automatic core_reset_during_status(input real offset);
        logic [31:0] status;

        busy_cycles = 5;
        write_register(ADDR_CTRL, 32'h3);
        @(posedge dut.status_req_core);
        #(offset);
        core_rst_n = 1'b0;
        #(250);
        core_rst_n = 1'b1;
        wait (core_reset_n === 1'b1);
        wait_idle(100, status);
    endtask

    initial begin
        real offset;
        int  first_status;

        reset_expectations();
        #(205);
        host_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (20) @(posedge host_clk);

        test_accesses();
        check("register accesses");

        test_command();
        check("command crossing, status and BUSY");

        test_core_reset_idle();
        check("command written in core reset");

        offset = 0.0;

        while (offset < 400.0) begin
            reset_during_command(1'b0, offset, 210);
            offset += 1.7;
        end

        check("core reset swept over a command");

        offset = 0.0;

        while (offset < 400.0) begin
            reset_during_command(1'b1, offset, 210);
            offset += 1.7;
        end

        check("host reset swept over a command");

        offset = 0.0;

        while (offset < 60.0) begin
            core_reset_during_status(offset);
            offset += 0.9;
        end

        check("core reset swept over a status transfer");

        // Status is up to date soon after the core reset ends
        core_rst_n = 1'b0;
        #(300);
        core_rst_n = 1'b1;
        first_status = 0;

        while (first_status < 40 && !(dut.core_down_host === 1'b0 && dut.status_ack_host === 1'b1)) begin
            @(posedge host_clk);
            first_status++;
        end

        $display("host status copy refreshed %0d host cycles after the core reset ended", first_status);

        if (first_status > 12) begin
            errors++;
        end

        check("status refresh after core reset");

        $display("longest status delay %0.1f ns", worst_status_delay);
        $display("regs: %0d passed, %0d failed", passed, failed);

        if (failed != 0 || passed == 0) begin
            $fatal(1, "regs unit test failed");
        end

        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "regs unit test timed out");
    end

endmodule
