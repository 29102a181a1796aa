// Capture and search sequencer with the clock gate enables and the core status.
// An idle core takes a command, runs the capture if asked, then opens both clock gates, waits for
// them to pass clock edges and starts the search with a copy of the configuration. The gates close
// once the last result record has been accepted. Commands that arrive while busy are ignored.
module valga_seq (
    input  logic           clk,
    input  logic           rst_n,

    input  logic           cmd_valid,
    input  logic           cmd_capture,
    input  logic           cmd_search,
    input  logic [9:0]     cfg_first,
    input  logic [9:0]     cfg_count,
    input  logic [153:0]   cfg_start,

    input  logic           capture_done,
    input  logic           sums_ready,
    input  logic           results_done,

    output logic           capture_start,
    output logic           search_start,
    output logic [9:0]     srch_first,
    output logic [9:0]     srch_count,
    output logic [153:0]   srch_start,
    output logic           fft_enable,
    output logic           accum_enable,

    output logic           st_busy,
    output logic           st_snapshot,
    output logic           st_done,
    output logic [10:0]    st_progress
);

    typedef enum logic [1:0] {
        IDLE,
        CAPTURE,
        OPEN,
        SEARCH
    } state_t;

    // Cycles from opening the gates to the search start
    localparam logic [1:0] OPEN_CYCLES = 2'd2;

    state_t     state_q;
    logic       search_pending_q;
    logic [1:0] open_count_q;
    logic       gate_enable_q;

    logic       take;

    assign take = cmd_valid && state_q == IDLE && (cmd_capture || cmd_search);

    // Sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q          <= IDLE;
            search_pending_q <= 1'b0;
            open_count_q     <= 2'd0;
            gate_enable_q    <= 1'b0;
            capture_start    <= 1'b0;
            search_start     <= 1'b0;
            st_busy          <= 1'b0;
        end else begin
            capture_start <= 1'b0;
            search_start  <= 1'b0;

            case (state_q)
                IDLE: begin
                    if (take) begin
                        st_busy          <= 1'b1;
                        search_pending_q <= cmd_search;
                        open_count_q     <= 2'd0;

                        if (cmd_capture) begin
                            capture_start <= 1'b1;
                            state_q       <= CAPTURE;
                        end else begin
                            gate_enable_q <= 1'b1;
                            state_q       <= OPEN;
                        end
                    end
                end

                CAPTURE: begin
                    if (capture_done) begin
                        if (search_pending_q) begin
                            gate_enable_q <= 1'b1;
                            state_q       <= OPEN;
                        end else begin
                            st_busy       <= 1'b0;
                            state_q       <= IDLE;
                        end
                    end
                end

                OPEN: begin
                    open_count_q <= open_count_q + 2'd1;

                    if (open_count_q == OPEN_CYCLES) begin
                        search_start <= 1'b1;
                        state_q      <= SEARCH;
                    end
                end

                SEARCH: begin
                    if (results_done) begin
                        gate_enable_q <= 1'b0;
                        st_busy       <= 1'b0;
                        state_q       <= IDLE;
                    end
                end

                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    assign fft_enable   = gate_enable_q;
    assign accum_enable = gate_enable_q;

    // Search copy of the configuration
    always_ff @(posedge clk) begin
        if (take && cmd_search) begin
            srch_first <= cfg_first;
            srch_count <= cfg_count;
            srch_start <= cfg_start;
        end
    end

    // Snapshot, done and progress
    logic [10:0] progress_next;

    valga_prefix_adder #(
        .WIDTH (11)
    ) u_progress_increment (
        .a   (st_progress),
        .b   (11'd1),
        .sum (progress_next)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            st_snapshot <= 1'b0;
            st_done     <= 1'b0;
            st_progress <= 11'd0;
        end else begin
            if (state_q == CAPTURE && capture_done) begin
                st_snapshot <= 1'b1;
            end

            if (search_start) begin
                st_done     <= 1'b0;
                st_progress <= 11'd0;
            end else if (state_q == SEARCH) begin
                if (sums_ready) begin
                    st_progress <= progress_next;
                end

                if (results_done) begin
                    st_done <= 1'b1;
                end
            end
        end
    end

endmodule
