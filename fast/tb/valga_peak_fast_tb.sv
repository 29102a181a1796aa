// Unit testbench of valga_peak with crafted read timing and powers, against a brute-force reference
`timescale 1ns/1ps

module valga_peak_fast_tb;

    localparam int SLOTS = 14;
    localparam int OFFSETS = 8;
    localparam int PHASES = 1022;
    localparam int WATCHDOG_EDGES = 4000000;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        start = 1'b0;
    logic [9:0]  first = '0;
    logic [9:0]  count = '0;
    logic        sums_ready = 1'b0;
    logic        rd_req;
    logic [3:0]  rd_slot;
    logic [2:0]  rd_offset;
    logic        rd_ack;
    logic        rd_valid = 1'b0;
    logic [23:0] rd_data = '0;
    logic        res_valid;
    logic        res_ready = 1'b0;
    logic [63:0] res_data;
    logic        results_done;
    logic        abort_request = 1'b0;
    logic        abort_taken;

    // Clock
    real core_period = 0.0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 10.172;
        end
        forever begin
            #(core_period / 2.0);
            clk = ~clk;
        end
    end

    valga_peak dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (start),
        .first         (first),
        .count         (count),
        .sums_ready    (sums_ready),
        .rd_req        (rd_req),
        .rd_slot       (rd_slot),
        .rd_offset     (rd_offset),
        .rd_ack        (rd_ack),
        .rd_valid      (rd_valid),
        .rd_data       (rd_data),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_data      (res_data),
        .results_done  (results_done),
        .abort_request (abort_request),
        .abort_taken   (abort_taken)
    );

    // Edge count
    // It changes only at rising edges, so every process that drives at a falling edge sees the same
    // number. A value driven while edge_count is n is sampled at edge n + 1.
    int edge_count = 0;
    int errors = 0;

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
    end

    task automatic fail(string message);
        errors++;
        if (errors <= 40) begin
            $display("ERROR at edge %0d: %s", edge_count, message);
        end
    endtask

    // Random numbers
    // Each process draws from a state of its own, so the order in which a simulator runs processes
    // at one edge cannot change the values.
    int unsigned data_state = 32'h1357_9bdf;
    int unsigned service_state = 32'h2468_ace1;
    int unsigned latency_state = 32'h0bad_cafe;
    int unsigned sink_state = 32'h7e57_ab1e;

    function automatic int unsigned step(inout int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic int pick(inout int unsigned state, input int low, input int high);
        return low + int'(step(state) % (high - low + 1));
    endfunction

    function automatic int draw_range(int low, int high);
        return pick(data_state, low, high);
    endfunction

    // Sums of the search
    int sums [SLOTS][PHASES][OFFSETS];
    int hypothesis = 0;

    // Window whose largest sum is value at offset target, lower offsets smaller, higher ones not larger
    task automatic set_window(int slot, int index, int value, int target);
        for (int o = 0; o < OFFSETS; o++) begin
            if (o == target || value == 0) begin
                sums[slot][index][o] = value;
            end else if (o < target) begin
                sums[slot][index][o] = draw_range(0, value - 1);
            end else begin
                sums[slot][index][o] = (draw_range(0, 3) == 0) ? value : draw_range(0, value);
            end
        end
    endtask

    // Window led by its first sum, the other seven at most ceiling
    task automatic set_window_first(int slot, int index, int value, int ceiling);
        sums[slot][index][0] = value;
        for (int o = 1; o < OFFSETS; o++) begin
            sums[slot][index][o] = draw_range(0, ceiling);
        end
    endtask

    // Read service
    // Answers come in request order. Timing modes: 0 back to back after a fixed latency of 2, 1 the
    // same with one idle cycle before every slot's first answer, 2 that idle cycle at random slots,
    // 3 a random grant and a latency of 2 to 6.
    int   timing = 0;
    logic grant = 1'b1;
    int   answer_value [$];
    int   answer_edge [$];
    int   answered = 0;
    int   last_answer_edge = 0;
    int   expected_slot = 0;
    int   expected_offset = 0;

    assign rd_ack = rd_req & grant;

    always @(negedge clk) begin
        grant <= (timing < 3) || (pick(service_state, 0, 99) < 60);
        if (answer_edge.size() > 0 && answer_edge[0] <= edge_count + 1) begin
            rd_valid <= 1'b1;
            rd_data <= 24'(answer_value.pop_front());
            void'(answer_edge.pop_front());
            answered++;
            last_answer_edge = edge_count + 1;
        end else begin
            rd_valid <= 1'b0;
            rd_data <= 24'(step(service_state));
        end
    end

    always @(posedge clk) begin
        if (rd_req && rd_ack) begin
            int ready;
            int gap;
            if (int'(rd_slot) != expected_slot || int'(rd_offset) != expected_offset) begin
                fail($sformatf("request slot %0d offset %0d, expected slot %0d offset %0d", rd_slot, rd_offset,
                               expected_slot, expected_offset));
            end
            expected_offset = (expected_offset + 1) % OFFSETS;
            if (expected_offset == 0) begin
                expected_slot = (expected_slot + 1) % SLOTS;
            end
            ready = edge_count + 1 + ((timing == 3) ? pick(latency_state, 2, 6) : 2);
            gap = (rd_offset == 3'd0) && (timing == 1 || (timing == 2 && pick(latency_state, 0, 1) == 1)) ? 1 : 0;
            if (answer_edge.size() > 0 && answer_edge[answer_edge.size() - 1] + gap >= ready) begin
                ready = answer_edge[answer_edge.size() - 1] + gap + 1;
            end
            answer_value.push_back(sums[rd_slot][hypothesis][rd_offset]);
            answer_edge.push_back(ready);
        end
    end

    // Request stability
    logic       held_req = 1'b0;
    logic [6:0] held_address = '0;

    always @(posedge clk) begin
        if (held_req && !(rd_req && {rd_slot, rd_offset} == held_address)) begin
            fail("request withdrawn or changed before it was taken");
        end
        held_req <= rd_req & ~rd_ack & ~abort_taken;
        held_address <= {rd_slot, rd_offset};
    end

    // Result sink
    // Modes: 0 ready held high, 1 random, 2 ready follows valid, 3 long stalls.
    int          sink = 0;
    logic [63:0] records [$];
    int          done_pulses = 0;
    int          done_edge = -1;
    int          last_take_edge = -1;
    int          first_valid_edge = -1;
    int          record_latency = -1;
    logic        was_stalled = 1'b0;
    logic [63:0] stalled_data = '0;

    always @(posedge clk) begin
        if (was_stalled && (!res_valid || res_data !== stalled_data)) begin
            fail("record changed or withdrawn before it was taken");
        end
        was_stalled <= res_valid & ~res_ready;
        stalled_data <= res_data;
        if (res_valid && first_valid_edge < 0) begin
            first_valid_edge = edge_count;
        end
        if (res_valid && res_ready) begin
            records.push_back(res_data);
            last_take_edge = edge_count + 1;
        end
        if (results_done) begin
            done_pulses++;
            done_edge = edge_count;
        end
        case (sink)
            0: res_ready <= 1'b1;
            1: res_ready <= pick(sink_state, 0, 1) == 1;
            2: res_ready <= res_valid & ~(res_valid & res_ready);
            default: res_ready <= pick(sink_state, 0, 15) == 0;
        endcase
    end

    // Abort request
    // It is raised so that edge abort_edge is the first to sample it, and held for three edges after
    // abort_taken rises. An ignored request is dropped when results_done is seen, because in the
    // block the sequencer drops it and closes the clock gates there.
    int abort_edge = -1;
    int taken_edges = 0;

    always @(negedge clk) begin
        if (abort_edge == edge_count + 1) begin
            abort_request <= 1'b1;
        end
        taken_edges = abort_taken ? taken_edges + 1 : 0;
        if (abort_request && (taken_edges == 3 || results_done)) begin
            abort_request <= 1'b0;
            abort_edge = -1;
        end
    end

    // Reference
    // V is the largest sum of a window, at its lowest offset. The best is the first hypothesis with
    // the largest V, the second the largest V more than two hypotheses away around the code.
    function automatic logic [63:0] expected_record(int slot, int hypotheses);
        int value [PHASES];
        int offset [PHASES];
        int best = -1;
        int best_index = 0;
        int second = 0;
        for (int i = 0; i < hypotheses; i++) begin
            value[i] = -1;
            for (int o = 0; o < OFFSETS; o++) begin
                if (sums[slot][i][o] > value[i]) begin
                    value[i] = sums[slot][i][o];
                    offset[i] = o;
                end
            end
            if (value[i] > best) begin
                best = value[i];
                best_index = i;
            end
        end
        for (int i = 0; i < hypotheses; i++) begin
            int distance;
            distance = (i > best_index) ? i - best_index : best_index - i;
            distance = (distance < PHASES - distance) ? distance : PHASES - distance;
            if (distance > 2 && value[i] > second) begin
                second = value[i];
            end
        end
        return {3'd0, 3'(offset[best_index]), 10'((int'(first) + best_index) % PHASES), 24'(second), 24'(best)};
    endfunction

    // One search
    // An abort request is first sampled abort_lead edges after the sums_ready of hypothesis
    // abort_hypothesis. abort_expected is 1 for taken, 0 for ignored and -1 for no request.
    int last_sums_edge = 0;
    int answer_span = -1;

    task automatic run_search(string name, int first_phase, int hypotheses, int timing_mode, int sink_mode,
                              int abort_hypothesis = -1, int abort_lead = 0, int abort_expected = -1);
        int          errors_at_start;
        bit          aborted;
        logic [63:0] digest;
        errors_at_start = errors;
        timing = timing_mode;
        sink = sink_mode;
        records.delete();
        done_pulses = 0;
        done_edge = -1;
        last_take_edge = -1;
        first_valid_edge = -1;
        expected_slot = 0;
        expected_offset = 0;
        aborted = 1'b0;
        first = 10'(first_phase);
        count = 10'(hypotheses - 1);
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (draw_range(1, 4)) @(negedge clk);

        // Hypotheses
        for (int i = 0; i < hypotheses && !aborted; i++) begin
            int answered_at_start;
            int wait_edges;
            hypothesis = i;
            answered_at_start = answered;
            sums_ready = 1'b1;
            last_sums_edge = edge_count + 1;
            if (i == abort_hypothesis) begin
                abort_edge = last_sums_edge + abort_lead;
            end
            @(negedge clk);
            sums_ready = 1'b0;
            wait_edges = 0;
            while (answered - answered_at_start < OFFSETS * SLOTS && !abort_taken && wait_edges < 5000) begin
                @(negedge clk);
                wait_edges++;
            end
            if (abort_taken) begin
                aborted = 1'b1;
            end else if (wait_edges >= 5000) begin
                fail($sformatf("%s: hypothesis %0d has %0d answers", name, i, answered - answered_at_start));
                aborted = 1'b1;
            end else if (i == hypotheses - 1 && abort_hypothesis < 0) begin
                answer_span = last_answer_edge - last_sums_edge;
            end
            if (!aborted && i < hypotheses - 1) begin
                repeat (draw_range(1, 12)) @(negedge clk);
            end
        end

        // Records, or the end of an abort
        for (int wait_edges = 0; wait_edges < 3000 && done_pulses == 0 && !(aborted && !abort_request
                                                                          && !abort_taken); wait_edges++) begin
            @(negedge clk);
            if (abort_taken) begin
                aborted = 1'b1;
            end
        end
        while (answer_edge.size() > 0) begin
            @(negedge clk);
        end
        repeat (30) @(negedge clk);

        // Checks
        if (abort_expected >= 0 && aborted != abort_expected[0]) begin
            fail($sformatf("%s: abort %s, expected %s", name, aborted ? "taken" : "ignored",
                           abort_expected == 1 ? "taken" : "ignored"));
        end
        if (aborted) begin
            if (first_valid_edge >= 0 || records.size() != 0 || done_pulses != 0) begin
                fail($sformatf("%s: aborted search offered a record at edge %0d, %0d taken, %0d done pulses", name,
                               first_valid_edge, records.size(), done_pulses));
            end
        end else begin
            if (records.size() != SLOTS) begin
                fail($sformatf("%s: %0d records taken", name, records.size()));
            end
            if (done_pulses != 1 || done_edge != last_take_edge) begin
                fail($sformatf("%s: %0d results_done pulses, raised at edge %0d after the last record at %0d", name,
                               done_pulses, done_edge, last_take_edge));
            end
            if (record_latency >= 0 && first_valid_edge - last_answer_edge != record_latency) begin
                fail($sformatf("%s: first record %0d edges after the last answer, earlier %0d", name,
                               first_valid_edge - last_answer_edge, record_latency));
            end
            if (record_latency < 0) begin
                record_latency = first_valid_edge - last_answer_edge;
            end
        end
        digest = 64'hcbf2_9ce4_8422_2325;
        for (int s = 0; s < records.size(); s++) begin
            logic [63:0] expected;
            digest = (digest ^ records[s]) * 64'h0000_0100_0000_01b3;
            if (s >= SLOTS) begin
                continue;
            end
            expected = expected_record(s, hypotheses);
            if (records[s] !== expected) begin
                fail($sformatf("%s: slot %0d record best %h second %h phase %0d offset %0d, expected best %h second %h phase %0d offset %0d",
                               name, s, records[s][23:0], records[s][47:24], records[s][57:48], records[s][60:58],
                               expected[23:0], expected[47:24], expected[57:48], expected[60:58]));
            end
        end
        $display("case %s: first %0d, %0d hypotheses, timing %0d, sink %0d, %s, digest %h, errors %0d", name,
                 first_phase, hypotheses, timing_mode, sink_mode, aborted ? "aborted" : "records", digest,
                 errors - errors_at_start);
    endtask

    // Value patterns
    task automatic fill_random(int hypotheses, int low, int high);
        for (int s = 0; s < SLOTS; s++) begin
            for (int i = 0; i < hypotheses; i++) begin
                int value;
                value = draw_range(low, high);
                set_window(s, i, value, draw_range(0, OFFSETS - 1));
            end
        end
    endtask

    // A value close to a slot's best at the turn of the ring
    // With answers back to back, a slot's first answer arrives in the cycle in which the previous
    // slot's update turns the ring. The slot's best B is set at hypothesis 2, and its first answer at
    // hypothesis 7 agrees with B in bits 23:12 while the other seven stay at or below B. Kinds are
    // B + 1 with bit 8 of B clear (0), a tie with bit 8 set (1), B + 256 with bit 8 clear (2) and
    // B - 255 with bit 8 set (3). Kinds 0 and 2 give a new best, 1 and 3 do not.
    task automatic fill_turn(int hypotheses, int rotation);
        fill_random(hypotheses, 0, 'hffff);
        for (int s = 0; s < SLOTS; s++) begin
            int kind;
            int best;
            kind = (s + rotation) % 4;
            best = draw_range('h100, 'hfff) << 12;
            best |= draw_range(0, 7) << 9;
            best |= draw_range(0, 254);
            best = (kind % 2 == 1) ? best | 'h100 : best;
            set_window(s, 2, best, draw_range(0, OFFSETS - 1));
            case (kind)
                0: set_window_first(s, 7, best + 1, best);
                1: set_window_first(s, 7, best, best - 1);
                2: set_window_first(s, 7, best + 'h100, best);
                default: set_window_first(s, 7, best - 'hff, best - 'hff - 1);
            endcase
        end
    endtask

    // Every power within 2,048 of a base whose bits 11:0 are zero, so every compare of an answer
    // with a best or second is decided in bits 11:0
    task automatic fill_narrow(int hypotheses);
        int base;
        base = draw_range('h100, 'hffe) << 12;
        for (int s = 0; s < SLOTS; s++) begin
            for (int i = 0; i < hypotheses; i++) begin
                int value;
                value = base + draw_range(0, 2047);
                if (draw_range(0, 1) == 0) begin
                    set_window_first(s, i, value, base);
                end else begin
                    set_window(s, i, value, draw_range(0, OFFSETS - 1));
                end
            end
        end
    endtask

    // A best at the last or second-to-last hypothesis of a full search
    // The second is then the maximum of the other hypotheses, a single 45 at a random hypothesis over
    // a floor of 0 to 40, and the first two hypotheses hold 60 and 20. Even slots take their best at
    // index 1020, where only the second hypothesis is more than two away, and odd slots at 1021, where
    // neither is.
    task automatic fill_late_best();
        fill_random(PHASES, 0, 40);
        for (int s = 0; s < SLOTS; s++) begin
            int peak;
            set_window(s, 0, 60, draw_range(0, OFFSETS - 1));
            set_window(s, 1, 20, draw_range(0, OFFSETS - 1));
            peak = draw_range(2, 1017);
            set_window(s, peak, 45, draw_range(0, OFFSETS - 1));
            set_window(s, (s % 2 == 0) ? 1020 : 1021, 100, draw_range(0, OFFSETS - 1));
        end
    endtask

    // Watchdog
    initial begin
        wait (edge_count >= WATCHDOG_EDGES);
        $display("BENCH FAIL: watchdog after %0d edges", edge_count);
        $fatal(1, "watchdog");
    end

    initial begin
        int unsigned seed;
        seed = 1;
        if ($value$plusargs("seed=%d", seed)) begin
            if (seed != 0) begin
                data_state = seed * 32'h9E37_79B9;
                service_state = data_state ^ 32'h2468_ace1;
                latency_state = data_state ^ 32'h0bad_cafe;
                sink_state = data_state ^ 32'h7e57_ab1e;
            end
        end
        $display("valga_peak_fast_tb: seed %0d, core_clk %.3f ns", seed, core_period);

        #1 rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        // Near the best at the turn of the ring
        for (int rotation = 0; rotation < 4; rotation++) begin
            fill_turn(12, rotation);
            run_search($sformatf("turn %0d, back to back", rotation), draw_range(0, PHASES - 1), 12, 0, rotation);
        end
        for (int rotation = 0; rotation < 4; rotation += 2) begin
            fill_turn(12, rotation);
            run_search($sformatf("turn %0d, idle before each slot", rotation), 1015, 12, 1, 1);
            fill_turn(12, rotation + 1);
            run_search($sformatf("turn %0d, idle at random slots", rotation + 1), 300, 12, 2, 0);
        end
        for (int r = 0; r < 6; r++) begin
            fill_narrow(40);
            run_search($sformatf("narrow %0d", r), draw_range(0, PHASES - 1), 40, (r < 3) ? 0 : 2, r % 4);
        end

        // Best late in a full search
        fill_late_best();
        run_search("late best, full search", 0, PHASES, 0, 0);
        fill_late_best();
        run_search("late best, full search from 611", 611, PHASES, 3, 1);

        // Short searches and ties
        for (int hypotheses = 1; hypotheses <= 4; hypotheses++) begin
            fill_random(hypotheses, 0, 'hff_ffff);
            run_search($sformatf("%0d hypotheses", hypotheses), 1021 - hypotheses, hypotheses, hypotheses % 4,
                       hypotheses % 4);
        end
        fill_random(60, 0, 0);
        run_search("all zero", 17, 60, 0, 2);
        for (int r = 0; r < 4; r++) begin
            fill_random(150, 0, 15);
            run_search($sformatf("small powers %0d", r), draw_range(0, PHASES - 1), 150, r, 3 - r);
        end
        fill_random(30, 'hff_fff0, 'hff_ffff);
        run_search("top of the range", 1000, 30, 0, 1);

        // Aborts
        // The sweep's leads are counted from the last answer of the same search without an abort.
        // A request first sampled at least one edge before that answer is taken, a later one is not.
        fill_turn(3, 1);
        run_search("abort sweep reference", 40, 3, 0, 0);
        for (int lead = -5; lead <= 2; lead++) begin
            run_search($sformatf("abort %0d edges from the last answer", lead), 40, 3, 0, (lead + 8) % 4, 2,
                       answer_span + lead, (lead <= -1) ? 1 : 0);
        end
        fill_narrow(20);
        run_search("abort while reading", 500, 20, 3, 1, 9, 40, 1);
        run_search("search after an abort", 500, 20, 0, 0);

        $display("first record %0d edges after the last answer of a search", record_latency);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $fatal(1, "valga_peak_fast_tb failed");
        end
        $finish;
    end

endmodule
