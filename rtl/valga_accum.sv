// The power accumulator squares every FFT output whose bin lies in a slot window and adds it into the
// RAM word {bank, slot, offset} of the lowest-numbered slot that holds the bin, the bank being the
// hypothesis number modulo 2. The bin follows from the position counter, so the window match runs in
// the input cycle and the RAM read is issued while the square is still in its pipeline. The first
// segment writes the square alone, and later segments read, add and write back in one cycle. In the
// cycles that these reads leave free, the peak detector reads the sums of the hypothesis completed
// last through the same owner match.
module valga_accum (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic [9:0]         count,
    input  logic [153:0]       slot_start,
    input  logic               in_valid,
    input  logic signed [14:0] in_re,
    input  logic signed [14:0] in_im,
    output logic               sums_ready,
    input  logic               rd_req,
    input  logic [3:0]         rd_slot,
    input  logic [2:0]         rd_offset,
    output logic               rd_ack,
    output logic               rd_valid,
    output logic [23:0]        rd_data
);

    localparam int POWER_BITS = 22;
    localparam int SUM_BITS = 24;
    localparam logic [POWER_BITS-1:0] POWER_MAX = '1;

    // Stream position
    logic       active;
    logic       take;
    logic [10:0] position;
    logic [1:0] segment;
    logic       bank;
    logic [9:0] hypotheses_left;
    logic       segment_end;
    logic       hypothesis_end;
    logic [10:0] position_next;
    logic [9:0] hypotheses_left_next;

    assign take = in_valid & active;
    assign segment_end = position == 11'd2047;
    assign hypothesis_end = segment_end & (segment == 2'd3);

    valga_prefix_adder #(
        .WIDTH (11)
    ) u_position_increment (
        .a   (position),
        .b   (11'd1),
        .sum (position_next)
    );

    valga_prefix_adder #(
        .WIDTH (10)
    ) u_hypotheses_decrement (
        .a   (hypotheses_left),
        .b   (10'h3FF),
        .sum (hypotheses_left_next)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            position <= '0;
            segment <= '0;
            bank <= 1'b0;
            hypotheses_left <= '0;
        end else if (start) begin
            active <= 1'b1;
            position <= '0;
            segment <= '0;
            bank <= 1'b0;
            hypotheses_left <= count;
        end else if (take) begin
            position <= position_next;
            if (segment_end) begin
                segment <= segment + 2'd1;
            end
            if (hypothesis_end) begin
                bank <= ~bank;
                hypotheses_left <= hypotheses_left_next;
                if (hypotheses_left == '0) begin
                    active <= 1'b0;
                end
            end
        end
    end

    // Window match of the incoming bin
    logic [10:0] bin;
    logic        bin_hit;
    logic [3:0]  bin_slot;
    logic [2:0]  bin_offset;

    for (genvar i = 0; i < 11; i++) begin : gen_bit_reverse
        assign bin[i] = position[10-i];
    end

    valga_slot_match u_stream_match (
        .bin        (bin),
        .slot_start (slot_start),
        .hit        (bin_hit),
        .slot       (bin_slot),
        .offset     (bin_offset)
    );

    // Stage 1 input and word address
    logic               s1_write;
    logic               s1_clear;
    logic               s1_last;
    logic [7:0]         s1_address;
    logic signed [14:0] s1_re;
    logic signed [14:0] s1_im;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_write <= 1'b0;
            s1_last <= 1'b0;
        end else begin
            s1_write <= take & bin_hit;
            s1_last <= take & hypothesis_end;
        end
    end

    always_ff @(posedge clk) begin
        s1_clear <= segment == 2'd0;
        s1_address <= {bank, bin_slot, bin_offset};
        s1_re <= in_re;
        s1_im <= in_im;
    end

    // Stage 2 magnitudes
    // A magnitude of 2048 or more squares to 2^22 or more, so it only raises the saturation flag.
    logic [14:0] re_magnitude;
    logic [14:0] im_magnitude;
    logic        s2_write;
    logic        s2_clear;
    logic        s2_last;
    logic [7:0]  s2_address;
    logic [10:0] s2_re;
    logic [10:0] s2_im;
    logic        s2_over;
    logic [14:0] re_negated;
    logic [14:0] im_negated;

    valga_prefix_adder #(
        .WIDTH (15)
    ) u_re_negate (
        .a   (~s1_re),
        .b   (15'd1),
        .sum (re_negated)
    );

    valga_prefix_adder #(
        .WIDTH (15)
    ) u_im_negate (
        .a   (~s1_im),
        .b   (15'd1),
        .sum (im_negated)
    );

    assign re_magnitude = s1_re[14] ? re_negated : 15'(s1_re);
    assign im_magnitude = s1_im[14] ? im_negated : 15'(s1_im);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_write <= 1'b0;
            s2_last <= 1'b0;
        end else begin
            s2_write <= s1_write;
            s2_last <= s1_last;
        end
    end

    always_ff @(posedge clk) begin
        s2_clear <= s1_clear;
        s2_address <= s1_address;
        s2_re <= re_magnitude[10:0];
        s2_im <= im_magnitude[10:0];
        s2_over <= (|re_magnitude[14:11]) | (|im_magnitude[14:11]);
    end

    // Stage 3 squares
    logic                  s3_write;
    logic                  s3_clear;
    logic                  s3_last;
    logic [7:0]            s3_address;
    logic [POWER_BITS-1:0] s3_re_square;
    logic [POWER_BITS-1:0] s3_im_square;
    logic                  s3_over;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_write <= 1'b0;
            s3_last <= 1'b0;
        end else begin
            s3_write <= s2_write;
            s3_last <= s2_last;
        end
    end

    always_ff @(posedge clk) begin
        s3_clear <= s2_clear;
        s3_address <= s2_address;
        s3_re_square <= s2_re * s2_re;
        s3_im_square <= s2_im * s2_im;
        s3_over <= s2_over;
    end

    // Stage 4 power and write address
    logic [POWER_BITS:0]   square_sum;
    logic                  write_enable;
    logic                  write_clear;
    logic                  s4_last;
    logic [7:0]            write_address;
    logic [POWER_BITS-1:0] power;

    valga_prefix_adder #(
        .WIDTH (POWER_BITS + 1)
    ) u_square_adder (
        .a   ({1'b0, s3_re_square}),
        .b   ({1'b0, s3_im_square}),
        .sum (square_sum)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            s4_last <= 1'b0;
        end else begin
            write_enable <= s3_write;
            s4_last <= s3_last;
        end
    end

    always_ff @(posedge clk) begin
        write_clear <= s3_clear;
        write_address <= s3_address;
        power <= (s3_over | square_sum[POWER_BITS]) ? POWER_MAX : square_sum[POWER_BITS-1:0];
    end

    // Read service queue
    // A request forms its bin in the first stage and its owner word in the second, where it waits
    // for a cycle in which port 1 is free.
    logic          accumulate_read;
    logic          service_issue;
    logic          service_conflict;
    logic          queue_bin_valid;
    logic          queue_bin_advance;
    logic [10:0]   queue_bin;
    logic          queue_word_valid;
    logic [7:0]    queue_word;
    logic          completed_bank;
    logic [3:0]    owner_slot;
    logic [2:0]    owner_offset;
    logic [10:0]   request_start;
    logic [10:0]   request_bin;
    logic [10:0]   start_table [16];

    // Slot numbers 14 and 15 are never requested
    for (genvar s = 0; s < 16; s++) begin : gen_start_table
        if (s < 14) begin : gen_slot
            assign start_table[s] = slot_start[11*s +: 11];
        end else begin : gen_spare
            assign start_table[s] = '0;
        end
    end

    assign accumulate_read = s1_write & ~s1_clear;
    assign service_conflict = s3_write & (s3_address == queue_word);
    assign service_issue = queue_word_valid & ~accumulate_read & ~service_conflict;
    assign queue_bin_advance = queue_bin_valid & (~queue_word_valid | service_issue);
    assign rd_ack = rd_req & (~queue_bin_valid | queue_bin_advance);
    assign request_start = start_table[rd_slot];

    valga_prefix_adder #(
        .WIDTH (11)
    ) u_request_bin (
        .a   (request_start),
        .b   (11'(rd_offset)),
        .sum (request_bin)
    );

    valga_slot_match u_service_match (
        .bin        (queue_bin),
        .slot_start (slot_start),
        .hit        (),
        .slot       (owner_slot),
        .offset     (owner_offset)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_bin_valid <= 1'b0;
            queue_word_valid <= 1'b0;
        end else if (start) begin
            queue_bin_valid <= 1'b0;
            queue_word_valid <= 1'b0;
        end else begin
            queue_bin_valid <= rd_ack | (queue_bin_valid & ~queue_bin_advance);
            queue_word_valid <= queue_bin_advance | (queue_word_valid & ~service_issue);
        end
    end

    always_ff @(posedge clk) begin
        if (rd_ack) begin
            queue_bin <= request_bin;
        end
        if (queue_bin_advance) begin
            queue_word <= {completed_bank, owner_slot, owner_offset};
        end
    end

    // Port 1 address
    // Accumulation reads have priority. A service read is held back when port 0 writes the same
    // word at the same edge, because the macro returns undefined data then.
    logic       read_enable;
    logic       read_for_service;
    logic       service_wait;
    logic [7:0] read_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
            read_for_service <= 1'b0;
            service_wait <= 1'b0;
            rd_valid <= 1'b0;
        end else begin
            read_enable <= accumulate_read | service_issue;
            read_for_service <= service_issue;
            service_wait <= read_for_service;
            rd_valid <= service_wait;
        end
    end

    always_ff @(posedge clk) begin
        read_address <= accumulate_read ? s1_address : queue_word;
    end

    // Accumulator RAM
    logic [31:0]         ram_read_data;
    logic [SUM_BITS-1:0] read_data;
    logic [SUM_BITS-1:0] added;
    logic [SUM_BITS-1:0] write_data;

    valga_sram_32x256 u_ram (
        .clk      (clk),
        .p0_en    (write_enable),
        .p0_we    (write_enable),
        .p0_addr  (write_address),
        .p0_wdata ({{(32 - SUM_BITS){1'b0}}, write_data}),
        .p0_rdata (),
        .p1_en    (read_enable),
        .p1_addr  (read_address),
        .p1_rdata (ram_read_data)
    );

    always_ff @(posedge clk) begin
        read_data <= ram_read_data[SUM_BITS-1:0];
    end

    assign rd_data = read_data;

    // Read-add-write
    valga_prefix_adder #(
        .WIDTH (SUM_BITS)
    ) u_sum_adder (
        .a   (read_data),
        .b   ({{(SUM_BITS - POWER_BITS){1'b0}}, power}),
        .sum (added)
    );

    assign write_data = write_clear ? {{(SUM_BITS - POWER_BITS){1'b0}}, power} : added;

    // Hypothesis completion
    // The last write of a hypothesis is taken by the macro at the edge after stage 4 and lands
    // before the next one, so sums_ready rises one cycle after that.
    logic s5_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_last <= 1'b0;
            sums_ready <= 1'b0;
            completed_bank <= 1'b0;
        end else begin
            s5_last <= s4_last;
            sums_ready <= s5_last;
            if (s4_last) begin
                completed_bank <= write_address[7];
            end
        end
    end

endmodule
