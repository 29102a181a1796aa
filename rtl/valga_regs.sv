// Host register file with the command and status crossings to and from core_clk.
// Commands cross by a four-phase handshake: a CTRL write loads a held copy of the command and the
// configuration, and the request rises one host cycle later, so the core always captures stable data.
// Status returns the same way, the core loading its current status into a held register whenever the
// previous transfer has completed. Neither held register is reset, so a reset of the sender can never
// leave a partly cleared word for the receiver to capture.
module valga_regs (
    input  logic           host_clk,
    input  logic           host_reset_n,
    input  logic           host_rst_n,
    input  logic           core_clk,
    input  logic           core_reset_n,
    input  logic           core_rst_n,
    input  logic           test_mode,

    input  logic           reg_req,
    input  logic           reg_we,
    input  logic [7:0]     reg_addr,
    input  logic [31:0]    reg_wdata,
    output logic           reg_ack,
    output logic [31:0]    reg_rdata,

    output logic           cmd_valid,
    output logic           cmd_capture,
    output logic           cmd_search,
    output logic [9:0]     cfg_first,
    output logic [9:0]     cfg_count,
    output logic [153:0]   cfg_start,

    input  logic           st_busy,
    input  logic           st_snapshot,
    input  logic           st_done,
    input  logic [10:0]    st_progress
);

    localparam int           SLOTS = 14;
    localparam logic [31:0]  BLOCK_ID = 32'h5641_4301;
    localparam logic [9:0]   COUNT_MAX = 10'd1021;
    localparam logic [153:0] START_RESET = {
        11'd875,  11'd735,  11'd594,  11'd454,  11'd313,  11'd172,  11'd32,
        11'd1939, 11'd1798, 11'd1658, 11'd1517, 11'd1377, 11'd1236, 11'd1095
    };

    localparam logic [7:0] ADDR_ID     = 8'h00;
    localparam logic [7:0] ADDR_CTRL   = 8'h01;
    localparam logic [7:0] ADDR_STATUS = 8'h02;
    localparam logic [7:0] ADDR_FIRST  = 8'h03;
    localparam logic [7:0] ADDR_COUNT  = 8'h04;

    // Status word: echo, progress, done, snapshot, busy
    localparam int STATUS_WIDTH = 15;

    logic                    req_q;
    logic                    we_q;
    logic [7:0]              addr_q;
    logic [10:0]             wdata_q;
    logic                    ack_q;
    logic [31:0]             rdata_q;

    logic                    core_down_host;
    logic                    host_down_core;

    logic [9:0]              first_q;
    logic [9:0]              count_q;
    logic [153:0]            start_q;

    logic                    cmd_load_q;
    logic                    cmd_req_host;
    logic                    cmd_ack_host;
    logic                    busy_q;
    logic                    echo_expect_q;
    logic                    hold_capture_q;
    logic                    hold_search_q;
    logic [9:0]              hold_first_q;
    logic [9:0]              hold_count_q;
    logic [153:0]            hold_start_q;

    logic                    cmd_req_core;
    logic                    cmd_ack_core;
    logic                    cmd_take;
    logic                    echo_q;

    logic                    status_load_q;
    logic                    status_req_core;
    logic                    status_ack_core;
    logic                    status_load;
    logic [STATUS_WIDTH-1:0] status_hold_q;
    logic                    status_req_host;
    logic                    status_ack_host;
    logic [STATUS_WIDTH-1:0] status_q;

    // Register port pins
    always_ff @(posedge host_clk or negedge host_reset_n) begin
        if (!host_reset_n) begin
            req_q <= 1'b0;
        end else begin
            req_q <= reg_req;
        end
    end

    // No register field is wider than 11 bits, so the upper write data bits are not taken
    always_ff @(posedge host_clk) begin
        we_q    <= reg_we;
        addr_q  <= reg_addr;
        wdata_q <= reg_wdata[10:0];
    end

    // Reset of the other domain
    // Each synchronizer clears to "running" with its own domain, so the first access after this side's
    // reset is served at once. A reset that is really present shows two cycles later and drops the
    // command in flight.
    valga_sync u_core_down_sync (
        .clk   (host_clk),
        .rst_n (host_reset_n),
        .d     (~core_rst_n),
        .q     (core_down_host)
    );

    valga_sync u_host_down_sync (
        .clk   (core_clk),
        .rst_n (core_reset_n),
        .d     (~host_rst_n),
        .q     (host_down_core)
    );

    // Access decode
    logic       access;
    logic       write;
    logic       sel_start;
    logic [3:0] start_index;
    logic       ctrl_write;
    logic       command;
    logic       cmd_idle;
    logic       ctrl_wait;
    logic       serve;
    logic       send;

    assign access      = req_q && !ack_q;
    assign write       = access && we_q;
    assign start_index = addr_q[3:0];
    assign sel_start   = (addr_q[7:4] == 4'h1) && (start_index < 4'(SLOTS));
    assign ctrl_write  = write && (addr_q == ADDR_CTRL);
    assign command     = wdata_q[0] || wdata_q[1];
    assign cmd_idle    = !cmd_load_q && !cmd_req_host && !cmd_ack_host;

    // A command waits for the previous one to cross, unless the core is in reset and drops it anyway
    assign ctrl_wait = ctrl_write && command && !core_down_host && !cmd_idle;
    assign serve     = access && !ctrl_wait;
    assign send      = serve && ctrl_write && command && !core_down_host;

    // Configuration registers
    always_ff @(posedge host_clk or negedge host_reset_n) begin
        if (!host_reset_n) begin
            first_q <= 10'd0;
            count_q <= COUNT_MAX;
            start_q <= START_RESET;
        end else if (serve && write) begin
            if (addr_q == ADDR_FIRST) begin
                if (&wdata_q[9:1]) begin
                    first_q <= {9'd0, wdata_q[0]};
                end else begin
                    first_q <= wdata_q[9:0];
                end
            end

            if (addr_q == ADDR_COUNT) begin
                if (&wdata_q[9:1]) begin
                    count_q <= COUNT_MAX;
                end else begin
                    count_q <= wdata_q[9:0];
                end
            end

            for (int slot = 0; slot < SLOTS; slot++) begin
                if (sel_start && start_index == 4'(slot)) begin
                    start_q[11*slot +: 11] <= wdata_q[10:0];
                end
            end
        end
    end

    // Read data
    logic [31:0] status_read;
    logic [10:0] start_read;
    logic [31:0] read_data;

    always_comb begin
        start_read = 11'd0;

        for (int slot = 0; slot < SLOTS; slot++) begin
            if (start_index == 4'(slot)) begin
                start_read = start_q[11*slot +: 11];
            end
        end
    end

    always_comb begin
        if (core_down_host) begin
            status_read = 32'h0000_0008;
        end else begin
            status_read = {17'd0, status_q[13:3], 1'b0, status_q[2], status_q[1], busy_q};
        end
    end

    always_comb begin
        read_data = 32'd0;

        case (addr_q)
            ADDR_ID:     read_data = BLOCK_ID;
            ADDR_STATUS: read_data = status_read;
            ADDR_FIRST:  read_data = {22'd0, first_q};
            ADDR_COUNT:  read_data = {22'd0, count_q};
            default: begin
                if (sel_start) begin
                    read_data = {21'd0, start_read};
                end
            end
        endcase
    end

    // Acknowledge and read data pins
    always_ff @(posedge host_clk or negedge host_reset_n) begin
        if (!host_reset_n) begin
            ack_q   <= 1'b0;
            rdata_q <= 32'd0;
        end else if (serve) begin
            ack_q   <= 1'b1;
            rdata_q <= we_q ? 32'd0 : read_data;
        end else if (!req_q) begin
            ack_q   <= 1'b0;
            rdata_q <= 32'd0;
        end
    end

    assign reg_ack   = ack_q;
    assign reg_rdata = rdata_q;

    // Command request, host side
    valga_sync u_cmd_ack_sync (
        .clk   (host_clk),
        .rst_n (host_reset_n),
        .d     (cmd_ack_core),
        .q     (cmd_ack_host)
    );

    always_ff @(posedge host_clk or negedge host_reset_n) begin
        if (!host_reset_n) begin
            cmd_load_q   <= 1'b0;
            cmd_req_host <= 1'b0;
        end else if (core_down_host) begin
            cmd_load_q   <= 1'b0;
            cmd_req_host <= 1'b0;
        end else if (send) begin
            cmd_load_q   <= 1'b1;
        end else if (cmd_load_q) begin
            cmd_load_q   <= 1'b0;
            cmd_req_host <= 1'b1;
        end else if (cmd_ack_host) begin
            cmd_req_host <= 1'b0;
        end
    end

    // Held command and configuration, never reset
    always_ff @(posedge host_clk) begin
        if (send) begin
            hold_capture_q <= wdata_q[0];
            hold_search_q  <= wdata_q[1];
            hold_first_q   <= first_q;
            hold_count_q   <= count_q;
            hold_start_q   <= start_q;
        end
    end

    // Busy flag and expected echo
    // A status word clears BUSY only if it carries the echo of the latest command, so a report that
    // left the core before the command was taken is ignored.
    always_ff @(posedge host_clk or negedge host_reset_n) begin
        if (!host_reset_n) begin
            busy_q        <= 1'b0;
            echo_expect_q <= 1'b0;
        end else if (core_down_host) begin
            busy_q        <= 1'b0;
            echo_expect_q <= 1'b0;
        end else if (send) begin
            busy_q        <= 1'b1;
            echo_expect_q <= !echo_expect_q;
        end else if (status_q[14] == echo_expect_q && !status_q[0]) begin
            busy_q        <= 1'b0;
        end
    end

    // Command acknowledge, core side
    valga_sync u_cmd_req_sync (
        .clk   (core_clk),
        .rst_n (core_reset_n),
        .d     (cmd_req_host),
        .q     (cmd_req_core)
    );

    assign cmd_take = cmd_req_core && !cmd_ack_core && !host_down_core;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            cmd_ack_core <= 1'b0;
            cmd_valid    <= 1'b0;
        end else if (host_down_core) begin
            cmd_ack_core <= 1'b0;
            cmd_valid    <= 1'b0;
        end else begin
            cmd_ack_core <= cmd_req_core;
            cmd_valid    <= cmd_take;
        end
    end

    always_ff @(posedge core_clk) begin
        if (cmd_take) begin
            cmd_capture <= hold_capture_q;
            cmd_search  <= hold_search_q;
            cfg_first   <= hold_first_q;
            cfg_count   <= hold_count_q;
            cfg_start   <= hold_start_q;
        end
    end

    // Command echo, toggled with the sequencer's busy update
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            echo_q <= 1'b0;
        end else if (host_down_core) begin
            echo_q <= 1'b0;
        end else if (cmd_valid) begin
            echo_q <= !echo_q;
        end
    end

    // Status request, core side
    valga_sync u_status_ack_sync (
        .clk   (core_clk),
        .rst_n (core_reset_n),
        .d     (status_ack_host),
        .q     (status_ack_core)
    );

    assign status_load = !status_load_q && !status_req_core && !status_ack_core && !host_down_core;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            status_load_q   <= 1'b0;
            status_req_core <= 1'b0;
        end else if (host_down_core) begin
            status_load_q   <= 1'b0;
            status_req_core <= 1'b0;
        end else if (status_load) begin
            status_load_q   <= 1'b1;
        end else if (status_load_q) begin
            status_load_q   <= 1'b0;
            status_req_core <= 1'b1;
        end else if (status_ack_core) begin
            status_req_core <= 1'b0;
        end
    end

    // Held status, never reset
    always_ff @(posedge core_clk) begin
        if (status_load) begin
            status_hold_q <= {echo_q, st_progress, st_done, st_snapshot, st_busy};
        end
    end

    // Status capture, host side
    valga_sync u_status_req_sync (
        .clk   (host_clk),
        .rst_n (host_reset_n),
        .d     (status_req_core),
        .q     (status_req_host)
    );

    always_ff @(posedge host_clk or negedge host_reset_n) begin
        if (!host_reset_n) begin
            status_ack_host <= 1'b0;
            status_q        <= '0;
        end else if (core_down_host) begin
            status_ack_host <= 1'b0;
            status_q        <= '0;
        end else if (status_req_host && !status_ack_host) begin
            status_ack_host <= 1'b1;
            status_q        <= status_hold_q;
        end else if (!status_req_host) begin
            status_ack_host <= 1'b0;
        end
    end

endmodule
