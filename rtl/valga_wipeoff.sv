// Code wipeoff, fs/4 mix and pairing into one complex sample a cycle over the whole search.
// A fixed setup window after start steps the start-state LFSR to chip first / 2, and the snapshot is
// then streamed once per hypothesis, one word read every eight cycles and two samples used a cycle.
// The chip NCO counts in 1/8,192 chip, which is exact because every phase is even, and the working LFSR
// steps at each chip boundary. Each hypothesis reloads the NCO from the start state, which moves one
// chip after every odd hypothesis.
module valga_wipeoff (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              start,
    input  logic [9:0]        first,
    input  logic [9:0]        count,

    output logic              rd_en,
    output logic [9:0]        rd_addr,
    input  logic [31:0]       rd_data,

    output logic              z_valid,
    output logic signed [2:0] z_re,
    output logic signed [2:0] z_im
);

    // Edges from a read request to its data, as the capture read side defines it
    localparam int READ_LATENCY = 3;

    logic        setup_q;
    logic [8:0]  setup_count_q;
    logic        jump_active_q;
    logic [8:0]  jump_steps_q;

    logic        stream_q;
    logic [12:0] pair_q;
    logic [9:0]  hypotheses_left_q;

    logic        parity_q;
    logic [8:0]  start_state_q;

    logic [READ_LATENCY-1:0] valid_delay_q;
    logic [READ_LATENCY-1:0] load_delay_q;
    logic [READ_LATENCY-1:0] first_delay_q;
    logic [READ_LATENCY-1:0] odd_delay_q;

    logic        pair_valid_q;
    logic        pair_odd_q;
    logic [31:0] word_q;
    logic [3:0]  phase_high_q;
    logic [8:0]  phase_low_q;
    logic [8:0]  lfsr_q;

    function automatic logic [8:0] lfsr_step(input logic [8:0] state);
        return {state[7:0], state[4] ^ state[8]};
    endfunction

    // Setup and hypothesis counting
    logic        last_pair;
    logic [8:0]  setup_count_next;
    logic [12:0] pair_next;
    logic [9:0]  hypotheses_left_next;

    assign last_pair = &pair_q;

    valga_prefix_adder #(
        .WIDTH (9)
    ) u_setup_increment (
        .a   (setup_count_q),
        .b   (9'd1),
        .sum (setup_count_next)
    );

    valga_prefix_adder #(
        .WIDTH (13)
    ) u_pair_increment (
        .a   (pair_q),
        .b   (13'd1),
        .sum (pair_next)
    );

    valga_prefix_adder #(
        .WIDTH (10)
    ) u_hypotheses_decrement (
        .a   (hypotheses_left_q),
        .b   (10'h3FF),
        .sum (hypotheses_left_next)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_q       <= 1'b0;
            setup_count_q <= 9'd0;
            jump_active_q <= 1'b0;
            stream_q      <= 1'b0;
            pair_q        <= 13'd0;
            hypotheses_left_q    <= 10'd0;
        end else if (start) begin
            setup_q       <= 1'b1;
            setup_count_q <= 9'd0;
            jump_active_q <= 1'b1;
            stream_q      <= 1'b0;
            pair_q        <= 13'd0;
            hypotheses_left_q    <= count;
        end else begin
            if (setup_q) begin
                setup_count_q <= setup_count_next;

                if (setup_count_q == jump_steps_q) begin
                    jump_active_q <= 1'b0;
                end

                if (&setup_count_q) begin
                    setup_q  <= 1'b0;
                    stream_q <= 1'b1;
                end
            end

            if (stream_q) begin
                pair_q <= pair_next;

                if (last_pair) begin
                    if (hypotheses_left_q == 10'd0) begin
                        stream_q <= 1'b0;
                    end else begin
                        hypotheses_left_q <= hypotheses_left_next;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            jump_steps_q <= first[9:1];
        end
    end

    // Snapshot reads
    assign rd_en   = stream_q && pair_q[2:0] == 3'd0;
    assign rd_addr = pair_q[12:3];

    // Control aligned with the read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_delay_q <= '0;
            pair_valid_q  <= 1'b0;
        end else begin
            valid_delay_q <= {valid_delay_q[READ_LATENCY-2:0], stream_q};
            pair_valid_q  <= valid_delay_q[READ_LATENCY-1];
        end
    end

    always_ff @(posedge clk) begin
        load_delay_q  <= {load_delay_q[READ_LATENCY-2:0], pair_q[2:0] == 3'd0};
        first_delay_q <= {first_delay_q[READ_LATENCY-2:0], pair_q == 13'd0};
        odd_delay_q   <= {odd_delay_q[READ_LATENCY-2:0], pair_q[0]};
        pair_odd_q    <= odd_delay_q[READ_LATENCY-1];
    end

    logic next_valid;
    logic next_load;
    logic next_first;

    assign next_valid = valid_delay_q[READ_LATENCY-1];
    assign next_load  = load_delay_q[READ_LATENCY-1];
    assign next_first = first_delay_q[READ_LATENCY-1];

    // Word shift register, four bits a cycle
    always_ff @(posedge clk) begin
        if (next_valid && next_load) begin
            word_q <= rd_data;
        end else begin
            word_q <= {4'd0, word_q[31:4]};
        end
    end

    // Chip NCO in 1/8,192 chip: high and low parts of the phase
    logic phase_carry;
    logic late_crossing;

    assign phase_carry   = &phase_high_q && |phase_low_q;
    assign late_crossing = &phase_high_q && phase_low_q[8] && |phase_low_q[7:0];

    always_ff @(posedge clk) begin
        if (start) begin
            parity_q      <= first[0];
            start_state_q <= 9'h1FF;
        end else if (setup_q && jump_active_q && setup_count_q != jump_steps_q) begin
            start_state_q <= lfsr_step(start_state_q);
        end else if (next_valid && next_first) begin
            parity_q <= !parity_q;

            if (parity_q) begin
                start_state_q <= lfsr_step(start_state_q);
            end
        end
    end

    // Adding 511 is a decrement of the low part with a carry into the high part
    logic [8:0] phase_low_next;

    valga_prefix_adder #(
        .WIDTH (9)
    ) u_phase_low_decrement (
        .a   (phase_low_q),
        .b   (9'h1FF),
        .sum (phase_low_next)
    );

    always_ff @(posedge clk) begin
        if (next_valid && next_first) begin
            phase_high_q <= {parity_q, 3'd0};
            phase_low_q  <= 9'd0;
            lfsr_q       <= start_state_q;
        end else if (pair_valid_q) begin
            phase_low_q <= phase_low_next;

            if (|phase_low_q) begin
                phase_high_q <= phase_high_q + 4'd1;
            end

            if (phase_carry) begin
                lfsr_q <= lfsr_step(lfsr_q);
            end
        end
    end

    // Wipeoff and mix
    // A start pulse in cycle c gives the first z_valid in cycle c + 518: 512 cycles of setup, the
    // read latency and three register stages.
    logic chip_early;
    logic chip_late;
    logic sign_re;
    logic sign_im;

    // The second sample of a pair can fall in the next chip, which stage s6 already holds
    assign chip_early = lfsr_q[6];
    assign chip_late  = late_crossing ? lfsr_q[5] : lfsr_q[6];
    assign sign_re    = word_q[1] ^ chip_early ^ pair_odd_q;
    assign sign_im    = word_q[3] ^ chip_late ^ !pair_odd_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            z_valid <= 1'b0;
        end else begin
            z_valid <= pair_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (pair_valid_q) begin
            z_re <= {sign_re, word_q[0] ^ sign_re, 1'b1};
            z_im <= {sign_im, word_q[2] ^ sign_im, 1'b1};
        end else begin
            z_re <= 3'd0;
            z_im <= 3'd0;
        end
    end

endmodule
