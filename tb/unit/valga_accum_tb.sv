// Unit testbench of valga_accum against a bin-sum reference
`timescale 1ns/1ps

module valga_accum_tb;

    localparam int SLOTS = 14;
    localparam int BINS = 2048;
    localparam int POWER_MAX = (1 << 22) - 1;

    logic               clk = 1'b0;
    logic               rst_n = 1'b1;
    logic               start = 1'b0;
    logic [9:0]         count = '0;
    logic [153:0]       slot_start = '0;
    logic               in_valid = 1'b0;
    logic signed [14:0] in_re = '0;
    logic signed [14:0] in_im = '0;
    logic               sums_ready;
    logic               rd_req = 1'b0;
    logic [3:0]         rd_slot = '0;
    logic [2:0]         rd_offset = '0;
    logic               rd_ack;
    logic               rd_valid;
    logic [23:0]        rd_data;

    always #5 clk = ~clk;

    valga_accum dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (start),
        .count      (count),
        .slot_start (slot_start),
        .in_valid   (in_valid),
        .in_re      (in_re),
        .in_im      (in_im),
        .sums_ready (sums_ready),
        .rd_req     (rd_req),
        .rd_slot    (rd_slot),
        .rd_offset  (rd_offset),
        .rd_ack     (rd_ack),
        .rd_valid   (rd_valid),
        .rd_data    (rd_data)
    );

    int cycle = 0;

    // Random numbers
    // The bench draws from its own xorshift generator, so both simulators see the same stream.
    int unsigned random_state = 32'h1234_5678;

    function automatic int unsigned draw();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int draw_range(int low, int high);
        return low + int'(draw() % (high - low + 1));
    endfunction

    // Reference sums by hypothesis and bin
    int unsigned reference [4][BINS];
    int          errors = 0;
    int          checked_reads = 0;

    // Case settings
    int start_value [SLOTS];
    int data_mode = 0;
    int hole_percent = 0;
    int segment_gap_max = 0;
    int request_gap_max = 0;
    int request_delay_max = 0;
    int request_gap = 0;
    int edge_value_re = 0;
    int edge_value_im = 0;
    bit edge_case = 1'b0;

    function automatic int bin_of(int position);
        int bin = 0;
        for (int i = 0; i < 11; i++) begin
            bin |= ((position >> i) & 1) << (10 - i);
        end
        return bin;
    endfunction

    function automatic int power_of(int re, int im);
        longint sum = longint'(re) * re + longint'(im) * im;
        return (sum > longint'(POWER_MAX)) ? POWER_MAX : int'(sum);
    endfunction

    function automatic int draw_part();
        int choice = draw_range(0, 99);
        int edges [10] = '{2047, -2047, -2048, 2048, 1448, -1449, 16383, -16384, 0, 1};
        if (data_mode == 1) begin
            return draw_range(-16384, 16383);
        end
        if (choice < 70) begin
            return draw_range(-700, 700);
        end else if (choice < 85) begin
            return draw_range(-2100, 2100);
        end else if (choice < 93) begin
            return edges[draw_range(0, 9)];
        end
        return draw_range(-16384, 16383);
    endfunction

    // Bank bookkeeping of the landing check
    int  last_write_cycle [2] = '{-10, -10};
    bit  bank_closed [2] = '{1'b0, 1'b0};
    int  closed_until [2] = '{0, 0};
    int  landed_hypotheses = 0;

    // Stream driver
    // Hypotheses are numbered over the whole run, as are the sums_ready pulses.
    int hypotheses_sent = -1;
    int search_base = 0;
    int search_hypotheses = 0;

    task automatic drive_search();
        search_base = hypotheses_sent + 1;
        bank_closed = '{1'b0, 1'b0};
        for (int h = search_base; h < search_base + search_hypotheses; h++) begin
            hypotheses_sent = h;
            for (int b = 0; b < BINS; b++) begin
                reference[h % 4][b] = 0;
            end
            for (int g = 0; g < 4; g++) begin
                for (int t = 0; t < BINS; t++) begin
                    int re = draw_part();
                    int im = draw_part();
                    int bin = bin_of(t);
                    if (edge_case && g == 3 && bin == BINS - 1) begin
                        re = edge_value_re;
                        im = edge_value_im;
                    end
                    while (hole_percent > 0 && draw_range(0, 99) < hole_percent) begin
                        in_valid = 1'b0;
                        @(negedge clk);
                    end
                    in_valid = 1'b1;
                    in_re = 15'(re);
                    in_im = 15'(im);
                    reference[h % 4][bin] += power_of(re, im);
                    @(negedge clk);
                end
                if (segment_gap_max > 0) begin
                    int gap = draw_range(0, segment_gap_max);
                    in_valid = 1'b0;
                    repeat (gap) @(negedge clk);
                end
            end
        end
        in_valid = 1'b0;
    endtask

    // Peak side: 112 reads after each sums_ready
    int request_slot [$];
    int request_offset [$];
    int request_hypothesis [$];
    int expected [$];
    int expected_hypothesis [$];
    int sums_seen = 0;
    int requests_open = 0;

    always @(posedge clk) begin
        if (sums_ready) begin
            for (int s = 0; s < SLOTS; s++) begin
                for (int o = 0; o < 8; o++) begin
                    request_slot.push_back(s);
                    request_offset.push_back(o);
                    request_hypothesis.push_back(sums_seen);
                end
            end
            sums_seen++;
            if (request_delay_max > 0) begin
                request_gap = draw_range(request_delay_max / 2, request_delay_max);
            end
        end
    end

    bit request_taken = 1'b0;

    always @(negedge clk) begin
        if (!rd_req || request_taken) begin
            request_taken = 1'b0;
            rd_req <= 1'b0;
            if (request_gap > 0) begin
                request_gap--;
            end else if (request_slot.size() > 0) begin
                rd_req <= 1'b1;
                rd_slot <= 4'(request_slot[0]);
                rd_offset <= 3'(request_offset[0]);
            end
        end
    end

    always @(posedge clk) begin
        if (rd_req && rd_ack) begin
            int s;
            int o;
            int h;
            s = request_slot.pop_front();
            o = request_offset.pop_front();
            h = request_hypothesis.pop_front();
            expected.push_back(int'(reference[h % 4][(start_value[s] + o) % BINS]));
            expected_hypothesis.push_back(h);
            request_taken = 1'b1;
            request_gap = (request_gap_max > 0 && draw_range(0, 3) == 0) ? draw_range(0, request_gap_max) : 0;
        end
        if (rd_valid) begin
            if (expected.size() == 0) begin
                $error("rd_valid without a request");
                errors++;
            end else begin
                int value;
                int h;
                value = expected.pop_front();
                h = expected_hypothesis.pop_front();
                checked_reads++;
                if (rd_data !== 24'(value)) begin
                    $error("hypothesis %0d: read %0d, expected %0d", h, rd_data, value);
                    errors++;
                end
            end
        end
    end

    // Port monitor
    // Every word read for the peak side must have been written in the hypothesis it is read for.
    int last_write_hypothesis [256];
    int writes = 0;
    int service_words [$];

    always @(posedge clk) begin
        if (dut.u_ram.p0_en && dut.u_ram.p1_en && dut.u_ram.p0_addr == dut.u_ram.p1_addr) begin
            $error("port 1 reads word %0d while port 0 writes it", dut.u_ram.p1_addr);
            errors++;
        end
        if (dut.u_ram.p0_en) begin
            int bank;
            bank = int'(dut.u_ram.p0_addr[7]);
            writes++;
            last_write_hypothesis[dut.u_ram.p0_addr] = (bank == ((hypotheses_sent - search_base) % 2)) ? hypotheses_sent : hypotheses_sent - 1;
        end
        if (dut.u_ram.p1_en && dut.read_for_service) begin
            int h;
            h = sums_seen - 1;
            if (last_write_hypothesis[dut.u_ram.p1_addr] != h) begin
                $error("word %0d read for hypothesis %0d was last written in %0d",
                       dut.u_ram.p1_addr, h, last_write_hypothesis[dut.u_ram.p1_addr]);
                errors++;
            end
        end
    end

    // Coverage of port 1 sharing
    int service_held = 0;
    int service_conflicts = 0;

    always @(posedge clk) begin
        if (dut.queue_word_valid && dut.accumulate_read) begin
            service_held++;
        end
        if (dut.queue_word_valid && dut.service_conflict) begin
            service_conflicts++;
        end
    end

    // Service latency from rd_ack to rd_valid
    int ack_cycles [$];
    int service_latency_min = 1000000;
    int service_latency_max = 0;

    always @(posedge clk) begin
        int latency;
        if (rd_valid && ack_cycles.size() > 0) begin
            latency = cycle - ack_cycles.pop_front();
            service_latency_min = (latency < service_latency_min) ? latency : service_latency_min;
            service_latency_max = (latency > service_latency_max) ? latency : service_latency_max;
        end
        if (rd_req && rd_ack) begin
            ack_cycles.push_back(cycle);
        end
    end

    // Landing of the last write
    // At the edge that samples sums_ready the last write of that hypothesis must have been taken two
    // edges earlier at least, and its bank must see no further write until the hypothesis after next.

    always @(posedge clk) begin
        int bank;
        if (dut.u_ram.p0_en) begin
            bank = int'(dut.u_ram.p0_addr[7]);
            if (bank_closed[bank] && hypotheses_sent < closed_until[bank]) begin
                $error("write to bank %0d after its sums_ready", bank);
                errors++;
            end
            last_write_cycle[bank] = cycle;
        end
        if (sums_ready) begin
            bank = (landed_hypotheses - search_base) % 2;
            if (last_write_cycle[bank] > cycle - 2) begin
                $error("sums_ready sampled %0d cycles after the last write of bank %0d", cycle - last_write_cycle[bank], bank);
                errors++;
            end
            bank_closed[bank] = 1'b1;
            closed_until[bank] = landed_hypotheses + 2;
            landed_hypotheses++;
        end
    end

    // Windows
    function automatic int covered_bins();
        bit covered [BINS];
        int total = 0;
        for (int b = 0; b < BINS; b++) begin
            covered[b] = 1'b0;
        end
        for (int s = 0; s < SLOTS; s++) begin
            for (int o = 0; o < 8; o++) begin
                covered[(start_value[s] + o) % BINS] = 1'b1;
            end
        end
        for (int b = 0; b < BINS; b++) begin
            total += int'(covered[b]);
        end
        return total;
    endfunction

    task automatic set_starts();
        for (int s = 0; s < SLOTS; s++) begin
            slot_start[11*s +: 11] = 11'(start_value[s]);
        end
    endtask

    // One search
    int sums_at_start = 0;
    int sums_latency = -1;
    int last_input_time = 0;

    task automatic run_search(string name, int hypotheses);
        int expected_writes;
        int writes_at_start;
        int errors_at_start = errors;
        int reads_at_start = checked_reads;
        set_starts();
        search_hypotheses = hypotheses;
        count = 10'(hypotheses - 1);
        sums_at_start = sums_seen;
        writes_at_start = writes;
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (draw_range(0, 5)) @(negedge clk);
        drive_search();

        // Samples after the last hypothesis must be ignored
        for (int t = 0; t < 300; t++) begin
            in_valid = 1'b1;
            in_re = 15'(draw_part());
            in_im = 15'(draw_part());
            @(negedge clk);
        end
        in_valid = 1'b0;
        for (int wait_cycles = 0; wait_cycles < 20000; wait_cycles++) begin
            if (sums_seen - sums_at_start == hypotheses && request_slot.size() == 0 && expected.size() == 0) begin
                break;
            end
            @(negedge clk);
        end
        repeat (20) @(negedge clk);

        expected_writes = 4 * hypotheses * covered_bins();
        if (sums_seen - sums_at_start != hypotheses) begin
            $error("%s: %0d sums_ready pulses for %0d hypotheses", name, sums_seen - sums_at_start, hypotheses);
            errors++;
        end
        if (writes - writes_at_start != expected_writes) begin
            $error("%s: %0d writes, expected %0d", name, writes - writes_at_start, expected_writes);
            errors++;
        end
        if (checked_reads - reads_at_start != 112 * hypotheses || expected.size() != 0 || request_slot.size() != 0) begin
            $error("%s: %0d reads answered, expected %0d", name, checked_reads - reads_at_start, 112 * hypotheses);
            errors++;
        end
        $display("case %s hypotheses %0d  writes %0d  reads %0d  errors %0d", name, hypotheses,
                 writes - writes_at_start, checked_reads - reads_at_start, errors - errors_at_start);
    endtask

    // sums_ready latency from the last sample of a hypothesis
    int last_sample_cycle = 0;

    always @(negedge clk) begin
        cycle++;
    end

    always @(posedge clk) begin
        if (dut.take && dut.hypothesis_end) begin
            last_sample_cycle = cycle;
        end
        if (sums_ready) begin
            if (sums_latency < 0) begin
                sums_latency = cycle - last_sample_cycle;
            end else if (sums_latency != cycle - last_sample_cycle) begin
                $error("sums_ready latency changed from %0d to %0d", sums_latency, cycle - last_sample_cycle);
                errors++;
            end
        end
    end

    // Cases
    localparam int RESET_START [SLOTS] = '{1095, 1236, 1377, 1517, 1658, 1798, 1939, 32, 172, 313, 454, 594, 735, 875};

    initial begin
        int unsigned seed;
        seed = 1;
        if ($value$plusargs("seed=%d", seed)) begin
            random_state = (seed == 0) ? 32'h1234_5678 : seed * 32'h9E37_79B9;
        end
        for (int w = 0; w < 256; w++) begin
            last_write_hypothesis[w] = -1;
        end

        #1 rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        // Reset START values, continuous stream
        start_value = RESET_START;
        run_search("reset starts", 3);

        // Equal starts
        for (int s = 0; s < SLOTS; s++) begin
            start_value[s] = 100;
        end
        request_gap_max = 60;
        run_search("all starts equal", 2);

        // Overlaps of 1 to 7 bins
        for (int overlap = 1; overlap <= 7; overlap++) begin
            for (int s = 0; s < SLOTS; s++) begin
                start_value[s] = (300 * overlap + s * (8 - overlap)) % BINS;
            end
            request_gap_max = (overlap % 2 == 0) ? 0 : 80;
            run_search($sformatf("overlap %0d", overlap), 2);
        end

        // Reads delayed into the later segments, where accumulation reads take port 1 first
        request_delay_max = 4000;
        request_gap_max = 8;
        run_search("reads in later segments", 3);
        for (int s = 0; s < SLOTS; s++) begin
            start_value[s] = 500 + 3 * s;
        end
        request_gap_max = 0;
        run_search("overlaps, reads later", 3);
        request_delay_max = 0;

        // Windows across bin 2047, start 2047 and 2044 included
        for (int s = 0; s < SLOTS; s++) begin
            start_value[s] = (2047 - 3 * s) % BINS;
        end
        start_value[13] = 2047;
        request_gap_max = 30;
        run_search("wrapping windows", 3);

        // Bank edge: power at bin 2047 in segment 3, read first
        edge_case = 1'b1;
        edge_value_re = 1500;
        edge_value_im = -1200;
        request_gap_max = 0;
        start_value = RESET_START;
        start_value[0] = 2047;
        run_search("bank edge, start 2047", 3);
        start_value[0] = 2044;
        start_value[1] = 2044;
        run_search("bank edge, start 2044", 3);
        edge_case = 1'b0;

        // Random clustered windows, gaps and holes in the stream
        for (int r = 0; r < 4; r++) begin
            int base;
            base = draw_range(0, BINS - 1);
            for (int s = 0; s < SLOTS; s++) begin
                start_value[s] = (base + draw_range(0, 40)) % BINS;
            end
            data_mode = r % 2;
            hole_percent = (r >= 2) ? 5 : 0;
            segment_gap_max = (r >= 1) ? 40 : 0;
            request_gap_max = 40;
            run_search($sformatf("random windows %0d", r), 1 + r % 3);
        end

        $display("reads checked %0d, sums_ready latency %0d cycles after the last sample", checked_reads, sums_latency);
        $display("rd_valid %0d to %0d cycles after rd_ack", service_latency_min, service_latency_max);
        $display("service reads held back by accumulation %0d cycles, by a write to the same word %0d cycles",
                 service_held, service_conflicts);
        if (errors == 0) begin
            $display("PASS valga_accum_tb");
        end else begin
            $display("FAIL valga_accum_tb: %0d errors", errors);
            $fatal(1, "valga_accum_tb failed");
        end
        $finish;
    end

endmodule
