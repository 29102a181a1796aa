// After each hypothesis the peak detector reads the 112 sums through the accumulator's read service,
// takes the largest of each slot's eight and updates that slot's best and second-best power. The
// fourteen slot states sit in a ring of registers that turns by one slot per update, so one compare
// datapath serves every slot. Besides the best and second, a slot keeps the values of the first two
// and the previous two hypotheses and the maximum of all others, which is what a new best needs to
// rebuild the second exactly. After the last hypothesis the ring is sent out as fourteen records.
module valga_peak (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [9:0]  first,
    input  logic [9:0]  count,
    input  logic        sums_ready,
    output logic        rd_req,
    output logic [3:0]  rd_slot,
    output logic [2:0]  rd_offset,
    input  logic        rd_ack,
    input  logic        rd_valid,
    input  logic [23:0] rd_data,
    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,
    output logic        results_done
);

    localparam int SLOTS = 14;
    localparam int POWER_BITS = 24;
    localparam logic [9:0] PHASE_LAST = 10'd1021;

    // Read requests
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_req <= 1'b0;
            rd_slot <= '0;
            rd_offset <= '0;
        end else if (start) begin
            rd_req <= 1'b0;
            rd_slot <= '0;
            rd_offset <= '0;
        end else if (sums_ready) begin
            rd_req <= 1'b1;
            rd_slot <= '0;
            rd_offset <= '0;
        end else if (rd_ack) begin
            rd_offset <= rd_offset + 3'd1;
            if (rd_offset == 3'd7) begin
                rd_slot <= rd_slot + 4'd1;
                if (rd_slot == 4'(SLOTS - 1)) begin
                    rd_req <= 1'b0;
                end
            end
        end
    end

    // Window maximum, lowest offset on ties
    logic [3:0]            response_slot;
    logic [2:0]            response_offset;
    logic                  response_larger;
    logic [POWER_BITS-1:0] window_value;
    logic [2:0]            window_offset;
    logic                  update;
    logic                  update_last;

    valga_greater #(
        .WIDTH (POWER_BITS)
    ) u_window_compare (
        .a       (rd_data),
        .b       (window_value),
        .greater (response_larger)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_slot <= '0;
            response_offset <= '0;
            update <= 1'b0;
            update_last <= 1'b0;
        end else if (start) begin
            response_slot <= '0;
            response_offset <= '0;
            update <= 1'b0;
            update_last <= 1'b0;
        end else begin
            update <= rd_valid & (response_offset == 3'd7);
            update_last <= rd_valid & (response_offset == 3'd7) & (response_slot == 4'(SLOTS - 1));
            if (rd_valid) begin
                response_offset <= response_offset + 3'd1;
                if (response_offset == 3'd7) begin
                    response_slot <= (response_slot == 4'(SLOTS - 1)) ? 4'd0 : response_slot + 4'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rd_valid & ((response_offset == 3'd0) | response_larger)) begin
            window_value <= rd_data;
            window_offset <= response_offset;
        end
    end

    // Search position
    logic       sending;
    logic       send_start;
    logic [9:0] index;
    logic [9:0] phase;
    logic [9:0] index_next;
    logic [9:0] phase_next;

    assign send_start = update_last & (index == count);

    valga_prefix_adder #(
        .WIDTH (10)
    ) u_index_increment (
        .a   (index),
        .b   (10'd1),
        .sum (index_next)
    );

    valga_prefix_adder #(
        .WIDTH (10)
    ) u_phase_increment (
        .a   (phase),
        .b   (10'd1),
        .sum (phase_next)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= '0;
            phase <= '0;
        end else if (start) begin
            index <= '0;
            phase <= first;
        end else if (update_last) begin
            index <= index_next;
            phase <= (phase == PHASE_LAST) ? 10'd0 : phase_next;
        end
    end

    // Eligibility by index
    // Hypotheses i and j are within two of each other when i - j is 1, 2, 1020 or 1021, since
    // a search never holds more than 1022. The last two cases only meet the first two hypotheses.
    logic index_zero;
    logic index_one;
    logic index_fold;
    logic zero_eligible;
    logic one_eligible;
    logic index_late;
    logic index_final;

    assign index_zero = index == 10'd0;
    assign index_one = index == 10'd1;
    assign index_fold = index >= 10'd4;
    assign zero_eligible = (index >= 10'd3) & (index <= 10'd1019);
    assign one_eligible = (index >= 10'd4) & (index <= 10'd1020);
    assign index_late = index >= 10'd1020;
    assign index_final = index == 10'd1021;

    // Slot ring
    logic [POWER_BITS-1:0] best [SLOTS];
    logic [POWER_BITS-1:0] second [SLOTS];
    logic [9:0]            best_phase [SLOTS];
    logic [2:0]            best_offset [SLOTS];
    logic [1:0]            best_age [SLOTS];
    logic                  best_at_zero [SLOTS];
    logic                  best_at_one [SLOTS];
    logic [POWER_BITS-1:0] value_zero [SLOTS];
    logic [POWER_BITS-1:0] value_one [SLOTS];
    logic [POWER_BITS-1:0] value_previous [SLOTS];
    logic [POWER_BITS-1:0] value_before [SLOTS];
    logic [POWER_BITS-1:0] history_max [SLOTS];

    // Compares on the head slot
    logic [POWER_BITS-1:0] zero_candidate;
    logic [POWER_BITS-1:0] one_candidate;
    logic                  above_best;
    logic                  above_second;
    logic                  history_over_zero;
    logic                  history_over_one;
    logic                  zero_over_one;
    logic                  before_over_history;

    assign zero_candidate = zero_eligible ? value_zero[0] : '0;
    assign one_candidate = one_eligible ? value_one[0] : '0;

    valga_greater #(
        .WIDTH (POWER_BITS)
    ) u_best_compare (
        .a       (window_value),
        .b       (best[0]),
        .greater (above_best)
    );

    valga_greater #(
        .WIDTH (POWER_BITS)
    ) u_second_compare (
        .a       (window_value),
        .b       (second[0]),
        .greater (above_second)
    );

    valga_greater #(
        .WIDTH (POWER_BITS)
    ) u_history_zero_compare (
        .a       (history_max[0]),
        .b       (zero_candidate),
        .greater (history_over_zero)
    );

    valga_greater #(
        .WIDTH (POWER_BITS)
    ) u_history_one_compare (
        .a       (history_max[0]),
        .b       (one_candidate),
        .greater (history_over_one)
    );

    valga_greater #(
        .WIDTH (POWER_BITS)
    ) u_zero_one_compare (
        .a       (zero_candidate),
        .b       (one_candidate),
        .greater (zero_over_one)
    );

    valga_greater #(
        .WIDTH (POWER_BITS)
    ) u_fold_compare (
        .a       (value_before[0]),
        .b       (history_max[0]),
        .greater (before_over_history)
    );

    // Head slot update
    // A new best rebuilds the second from the history, in which the previous two hypotheses are never
    // eligible and the first two only by index.
    logic                  new_best;
    logic                  near_best;
    logic [POWER_BITS-1:0] rebuilt;
    logic [POWER_BITS-1:0] next_second;
    logic [POWER_BITS-1:0] next_history;
    logic [1:0]            next_age;

    assign new_best = index_zero | above_best;
    assign near_best = ~best_age[0][1] | (best_at_zero[0] & index_late) | (best_at_one[0] & index_final);

    always_comb begin
        if (history_over_zero & history_over_one) begin
            rebuilt = history_max[0];
        end else if (zero_over_one) begin
            rebuilt = zero_candidate;
        end else begin
            rebuilt = one_candidate;
        end
    end

    always_comb begin
        if (index_zero) begin
            next_second = '0;
        end else if (new_best) begin
            next_second = rebuilt;
        end else if (~near_best & above_second) begin
            next_second = window_value;
        end else begin
            next_second = second[0];
        end
    end

    always_comb begin
        if (index_zero) begin
            next_history = '0;
        end else if (index_fold & before_over_history) begin
            next_history = value_before[0];
        end else begin
            next_history = history_max[0];
        end
    end

    assign next_age = (best_age[0] == 2'd3) ? 2'd3 : best_age[0] + 2'd1;

    // Ring rotation
    logic drop;
    logic ring_shift;

    assign ring_shift = update | drop;

    always_ff @(posedge clk) begin
        if (ring_shift) begin
            for (int k = 0; k < SLOTS - 1; k++) begin
                best[k] <= best[k+1];
                second[k] <= second[k+1];
                best_phase[k] <= best_phase[k+1];
                best_offset[k] <= best_offset[k+1];
                best_age[k] <= best_age[k+1];
                best_at_zero[k] <= best_at_zero[k+1];
                best_at_one[k] <= best_at_one[k+1];
                value_zero[k] <= value_zero[k+1];
                value_one[k] <= value_one[k+1];
                value_previous[k] <= value_previous[k+1];
                value_before[k] <= value_before[k+1];
                history_max[k] <= history_max[k+1];
            end
            if (update) begin
                best[SLOTS-1] <= new_best ? window_value : best[0];
                second[SLOTS-1] <= next_second;
                best_phase[SLOTS-1] <= new_best ? phase : best_phase[0];
                best_offset[SLOTS-1] <= new_best ? window_offset : best_offset[0];
                best_age[SLOTS-1] <= new_best ? 2'd0 : next_age;
                best_at_zero[SLOTS-1] <= new_best ? index_zero : best_at_zero[0];
                best_at_one[SLOTS-1] <= new_best ? index_one : best_at_one[0];
                value_zero[SLOTS-1] <= index_zero ? window_value : value_zero[0];
                value_one[SLOTS-1] <= index_one ? window_value : value_one[0];
                value_previous[SLOTS-1] <= window_value;
                value_before[SLOTS-1] <= value_previous[0];
                history_max[SLOTS-1] <= next_history;
            end else begin
                best[SLOTS-1] <= best[0];
                second[SLOTS-1] <= second[0];
                best_phase[SLOTS-1] <= best_phase[0];
                best_offset[SLOTS-1] <= best_offset[0];
                best_age[SLOTS-1] <= best_age[0];
                best_at_zero[SLOTS-1] <= best_at_zero[0];
                best_at_one[SLOTS-1] <= best_at_one[0];
                value_zero[SLOTS-1] <= value_zero[0];
                value_one[SLOTS-1] <= value_one[0];
                value_previous[SLOTS-1] <= value_previous[0];
                value_before[SLOTS-1] <= value_before[0];
                history_max[SLOTS-1] <= history_max[0];
            end
        end
    end

    // Result stream
    // res_ready enables the output registers directly. The ring then turns one cycle after a record
    // is loaded (drop), so until it has turned the next record is taken from the second slot.
    logic [3:0]  remaining;
    logic        available;
    logic        load;
    logic [63:0] head_record;
    logic [63:0] next_record;

    assign available = remaining != {3'd0, drop};
    assign load = sending & (~res_valid | res_ready);
    assign head_record = {3'd0, best_offset[0], best_phase[0], second[0], best[0]};
    assign next_record = drop ? {3'd0, best_offset[1], best_phase[1], second[1], best[1]} : head_record;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_data <= '0;
        end else if (load) begin
            res_valid <= available;
            res_data <= next_record;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending <= 1'b0;
            remaining <= '0;
            drop <= 1'b0;
            results_done <= 1'b0;
        end else if (start) begin
            sending <= 1'b0;
            remaining <= '0;
            drop <= 1'b0;
            results_done <= 1'b0;
        end else begin
            drop <= load & available;
            results_done <= res_valid & res_ready & ~available;
            if (send_start) begin
                sending <= 1'b1;
                remaining <= 4'(SLOTS);
            end else begin
                if (drop) begin
                    remaining <= remaining - 4'd1;
                end
                if (res_valid & res_ready & ~available) begin
                    sending <= 1'b0;
                end
            end
        end
    end

endmodule
