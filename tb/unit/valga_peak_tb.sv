// Unit testbench of valga_peak with a model of the read service and a brute-force reference
`timescale 1ns/1ps

module valga_peak_tb;

    localparam int SLOTS = 14;
    localparam int PHASES = 1022;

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

    always #5 clk = ~clk;

    valga_peak dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (start),
        .first        (first),
        .count        (count),
        .sums_ready   (sums_ready),
        .rd_req       (rd_req),
        .rd_slot      (rd_slot),
        .rd_offset    (rd_offset),
        .rd_ack       (rd_ack),
        .rd_valid     (rd_valid),
        .rd_data      (rd_data),
        .res_valid    (res_valid),
        .res_ready    (res_ready),
        .res_data     (res_data),
        .results_done (results_done)
    );

    int cycle = 0;
    int errors = 0;

    always @(negedge clk) begin
        cycle++;
    end

    // Random numbers
    int unsigned random_state = 32'h2468_ace1;

    function automatic int unsigned draw();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int draw_range(int low, int high);
        return low + int'(draw() % (high - low + 1));
    endfunction

    // Slot values of the search and their offsets
    int slot_value [SLOTS][PHASES];
    int slot_offset [SLOTS][PHASES];
    int sums [SLOTS][8];

    // Eight sums whose largest is value at offset target, lower offsets smaller, higher ones not larger
    task automatic make_sums(int slot, int index);
        int value;
        int target;
        value = slot_value[slot][index];
        target = (value == 0) ? 0 : slot_offset[slot][index];
        slot_offset[slot][index] = target;
        for (int o = 0; o < 8; o++) begin
            if (o == target) begin
                sums[slot][o] = value;
            end else if (o < target) begin
                sums[slot][o] = draw_range(0, value - 1);
            end else begin
                sums[slot][o] = (draw_range(0, 3) == 0) ? value : draw_range(0, value);
            end
        end
    endtask

    // Read service model
    // rd_ack is rd_req gated by a random grant, and answers come in order after 2 to 6 cycles.
    logic ack_allow = 1'b0;
    int   answer_value [$];
    int   answer_cycle [$];
    int   ack_percent = 70;
    int   answered = 0;
    int   expected_slot = 0;
    int   expected_offset = 0;

    assign rd_ack = rd_req & ack_allow;

    always @(negedge clk) begin
        ack_allow <= draw_range(0, 99) < ack_percent;
        if (answer_cycle.size() > 0 && answer_cycle[0] <= cycle) begin
            rd_valid <= 1'b1;
            rd_data <= 24'(answer_value.pop_front());
            void'(answer_cycle.pop_front());
            answered++;
        end else begin
            rd_valid <= 1'b0;
            rd_data <= 24'(draw());
        end
    end

    always @(posedge clk) begin
        if (rd_req && rd_ack) begin
            int ready;
            if (int'(rd_slot) != expected_slot || int'(rd_offset) != expected_offset) begin
                $error("request slot %0d offset %0d, expected slot %0d offset %0d", rd_slot, rd_offset,
                       expected_slot, expected_offset);
                errors++;
            end
            expected_offset = (expected_offset + 1) % 8;
            if (expected_offset == 0) begin
                expected_slot = (expected_slot + 1) % SLOTS;
            end
            ready = cycle + draw_range(2, 6);
            if (answer_cycle.size() > 0 && answer_cycle[answer_cycle.size() - 1] >= ready) begin
                ready = answer_cycle[answer_cycle.size() - 1] + 1;
            end
            answer_value.push_back(sums[rd_slot][rd_offset]);
            answer_cycle.push_back(ready);
        end
    end

    // Request stability
    logic       held_req = 1'b0;
    logic [6:0] held_address = '0;

    always @(posedge clk) begin
        if (held_req && !(rd_req && {rd_slot, rd_offset} == held_address)) begin
            $error("request withdrawn or changed before it was taken");
            errors++;
        end
        held_req <= rd_req & ~rd_ack;
        held_address <= {rd_slot, rd_offset};
    end

    // Result sink
    // Modes: 0 ready held high, 1 random, 2 ready follows valid, 3 long stalls.
    int        sink_mode = 0;
    int        records_taken = 0;
    int        done_pulses = 0;
    int        done_cycle = -1;
    int        last_take_cycle = -1;
    logic [63:0] records [$];
    logic        was_stalled = 1'b0;
    logic [63:0] stalled_data = '0;

    always @(posedge clk) begin
        if (was_stalled && (!res_valid || res_data !== stalled_data)) begin
            $error("record changed or withdrawn before it was taken");
            errors++;
        end
        was_stalled <= res_valid & ~res_ready;
        stalled_data <= res_data;
        if (res_valid && res_ready) begin
            records.push_back(res_data);
            records_taken++;
            last_take_cycle = cycle;
        end
        if (results_done) begin
            done_pulses++;
            done_cycle = cycle;
        end
        case (sink_mode)
            0: res_ready <= 1'b1;
            1: res_ready <= draw_range(0, 1) == 1;
            2: res_ready <= res_valid & ~(res_valid & res_ready);
            default: res_ready <= draw_range(0, 15) == 0;
        endcase
    end

    // Record latency from the last answer of a search
    int last_answer_cycle = 0;
    int record_latency = -1;
    logic valid_before = 1'b0;

    always @(posedge clk) begin
        if (rd_valid) begin
            last_answer_cycle = cycle;
        end
        if (res_valid && !valid_before && records_taken == 0) begin
            if (record_latency >= 0 && record_latency != cycle - last_answer_cycle) begin
                $error("first record %0d cycles after the last answer, earlier %0d", cycle - last_answer_cycle, record_latency);
                errors++;
            end
            record_latency = cycle - last_answer_cycle;
        end
        valid_before <= res_valid;
    end

    // Reference
    function automatic logic [63:0] expected_record(int slot, int hypotheses);
        int best = -1;
        int best_index = 0;
        int second = 0;
        for (int i = 0; i < hypotheses; i++) begin
            if (slot_value[slot][i] > best) begin
                best = slot_value[slot][i];
                best_index = i;
            end
        end
        for (int i = 0; i < hypotheses; i++) begin
            int difference;
            int distance;
            difference = (i > best_index) ? i - best_index : best_index - i;
            distance = (difference < PHASES - difference) ? difference : PHASES - difference;
            if (distance > 2 && slot_value[slot][i] > second) begin
                second = slot_value[slot][i];
            end
        end
        return {3'd0, 3'(slot_offset[slot][best_index]), 10'((int'(first) + best_index) % PHASES), 24'(second), 24'(best)};
    endfunction

    // One search
    task automatic run_search(string name, int first_phase, int hypotheses, int mode);
        int errors_at_start;
        errors_at_start = errors;
        sink_mode = mode;
        records.delete();
        records_taken = 0;
        done_pulses = 0;
        done_cycle = -1;
        expected_slot = 0;
        expected_offset = 0;
        first = 10'(first_phase);
        count = 10'(hypotheses - 1);
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (draw_range(1, 4)) @(negedge clk);

        for (int i = 0; i < hypotheses; i++) begin
            int answered_at_start;
            for (int s = 0; s < SLOTS; s++) begin
                make_sums(s, i);
            end
            answered_at_start = answered;
            sums_ready = 1'b1;
            @(negedge clk);
            sums_ready = 1'b0;
            while (answered - answered_at_start < 8 * SLOTS) begin
                @(negedge clk);
            end
            repeat (draw_range(1, 12)) @(negedge clk);
        end

        for (int wait_cycles = 0; wait_cycles < 2000 && done_pulses == 0; wait_cycles++) begin
            @(negedge clk);
        end
        repeat (30) @(negedge clk);

        if (records_taken != SLOTS) begin
            $error("%s: %0d records taken", name, records_taken);
            errors++;
        end
        if (done_pulses != 1 || done_cycle != last_take_cycle + 1) begin
            $error("%s: %0d results_done pulses, at cycle %0d after the last record at %0d", name, done_pulses,
                   done_cycle, last_take_cycle);
            errors++;
        end
        for (int s = 0; s < SLOTS && s < records.size(); s++) begin
            logic [63:0] expected;
            expected = expected_record(s, hypotheses);
            if (records[s] !== expected) begin
                $error("%s: slot %0d record best %0d second %0d phase %0d offset %0d, expected best %0d second %0d phase %0d offset %0d",
                       name, s, records[s][23:0], records[s][47:24], records[s][57:48], records[s][60:58],
                       expected[23:0], expected[47:24], expected[57:48], expected[60:58]);
                errors++;
            end
        end
        $display("case %s: first %0d, %0d hypotheses, sink mode %0d, errors %0d", name, first_phase, hypotheses,
                 mode, errors - errors_at_start);
    endtask

    // Hand-worked expectations for every slot
    task automatic expect_fields(string name, int best, int second, int phase);
        for (int s = 0; s < records.size(); s++) begin
            if (int'(records[s][23:0]) != best || int'(records[s][47:24]) != second || int'(records[s][57:48]) != phase) begin
                $error("%s: slot %0d gives best %0d second %0d phase %0d, worked by hand as %0d, %0d, %0d", name, s,
                       records[s][23:0], records[s][47:24], records[s][57:48], best, second, phase);
                errors++;
            end
        end
    endtask

    // Value patterns
    task automatic fill_level(int hypotheses, int level);
        for (int s = 0; s < SLOTS; s++) begin
            for (int i = 0; i < hypotheses; i++) begin
                slot_value[s][i] = level;
                slot_offset[s][i] = (3 * s + i) % 8;
            end
        end
    endtask

    task automatic set_phase(int first_phase, int phase, int value);
        int index;
        index = (phase - first_phase + PHASES) % PHASES;
        for (int s = 0; s < SLOTS; s++) begin
            slot_value[s][index] = value;
        end
    endtask

    task automatic fill_random(int hypotheses, int kind);
        for (int s = 0; s < SLOTS; s++) begin
            for (int i = 0; i < hypotheses; i++) begin
                case (kind)
                    0: slot_value[s][i] = draw_range(0, 15);
                    1: slot_value[s][i] = int'(draw() & 32'hff_ffff);
                    default: slot_value[s][i] = draw_range(1000, 2000);
                endcase
                slot_offset[s][i] = draw_range(0, 7);
            end
            if (kind >= 2) begin
                for (int peak = 0; peak < 3; peak++) begin
                    int index;
                    index = draw_range(0, hypotheses - 1);
                    slot_value[s][index] = draw_range(5000, 5003);
                    if (index > 0) begin
                        slot_value[s][index - 1] = 4990;
                    end
                end
            end
        end
    endtask

    initial begin
        int unsigned seed;
        seed = 1;
        if ($value$plusargs("seed=%d", seed)) begin
            random_state = (seed == 0) ? 32'h2468_ace1 : seed * 32'h9E37_79B9;
        end

        #1 rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        // Neighbours two away are excluded, four away are not
        fill_level(PHASES, 10);
        set_phase(0, 100, 80);
        set_phase(0, 102, 90);
        set_phase(0, 104, 100);
        run_search("peak at 104, full search", 0, PHASES, 0);
        expect_fields("peak at 104, full search", 100, 80, 104);
        fill_level(PHASES, 10);
        set_phase(95, 100, 80);
        set_phase(95, 102, 90);
        set_phase(95, 104, 100);
        run_search("peak at 104, short search", 95, 15, 1);
        expect_fields("peak at 104, short search", 100, 80, 104);

        // Distance counted around the code
        fill_level(PHASES, 10);
        set_phase(0, 0, 80);
        set_phase(0, 1019, 90);
        set_phase(0, 1021, 100);
        run_search("peak at 1021, full search", 0, PHASES, 2);
        expect_fields("peak at 1021, full search", 100, 10, 1021);

        // Best at the first hypothesis, the last two of a full search are its neighbours
        fill_level(PHASES, 10);
        set_phase(5, 5, 100);
        set_phase(5, 4, 95);
        set_phase(5, 3, 94);
        set_phase(5, 2, 93);
        run_search("best first, wrap from 5", 5, PHASES, 3);
        expect_fields("best first, wrap from 5", 100, 93, 5);

        // Best at the second hypothesis
        fill_level(PHASES, 10);
        set_phase(700, 701, 100);
        set_phase(700, 699, 97);
        set_phase(700, 698, 96);
        set_phase(700, 700, 95);
        run_search("best second, wrap from 700", 700, PHASES, 0);
        expect_fields("best second, wrap from 700", 100, 96, 701);

        // New bests where the first two are just eligible or just not
        for (int index = 2; index <= 5; index++) begin
            fill_level(PHASES, 10);
            set_phase(0, 0, 60);
            set_phase(0, 1, 50);
            set_phase(0, index, 100);
            run_search($sformatf("best at index %0d, short", index), 0, index + 3, 1);
        end
        fill_level(PHASES, 10);
        set_phase(0, 0, 60);
        set_phase(0, 1, 50);
        set_phase(0, 1020, 100);
        run_search("best at index 1020", 0, PHASES, 0);
        expect_fields("best at index 1020", 100, 50, 1020);
        fill_level(PHASES, 10);
        set_phase(0, 0, 60);
        set_phase(0, 1, 50);
        set_phase(0, 1021, 100);
        run_search("best at index 1021", 0, PHASES, 0);
        expect_fields("best at index 1021", 100, 10, 1021);

        // Ties keep the first hypothesis and the lowest offset
        fill_level(PHASES, 10);
        set_phase(300, 400, 100);
        set_phase(300, 500, 100);
        set_phase(300, 403, 100);
        run_search("tied bests", 300, 300, 1);
        expect_fields("tied bests", 100, 100, 400);

        // Short searches
        for (int hypotheses = 1; hypotheses <= 4; hypotheses++) begin
            fill_random(hypotheses, 1);
            run_search($sformatf("%0d hypotheses", hypotheses), 1021 - hypotheses, hypotheses, hypotheses % 4);
        end
        fill_level(PHASES, 0);
        run_search("all zero", 17, 40, 2);

        // Random sequences
        for (int r = 0; r < 12; r++) begin
            int hypotheses;
            hypotheses = (r % 4 == 0) ? PHASES : draw_range(1, 300);
            fill_random(hypotheses, r % 3);
            ack_percent = (r % 2 == 0) ? 100 : 40;
            run_search($sformatf("random %0d", r), draw_range(0, PHASES - 1), hypotheses, r % 4);
        end

        $display("first record %0d cycles after the last answer of a search", record_latency);
        if (errors == 0) begin
            $display("PASS valga_peak_tb");
        end else begin
            $display("FAIL valga_peak_tb: %0d errors", errors);
            $fatal(1, "valga_peak_tb failed");
        end
        $finish;
    end

endmodule
