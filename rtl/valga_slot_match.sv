// Owner slot and window offset of one bin
module valga_slot_match (
    input  logic [10:0]  bin,
    input  logic [153:0] slot_start,
    output logic         hit,
    output logic [3:0]   slot,
    output logic [2:0]   offset
);

    localparam int SLOTS = 14;

    // A bin lies in a window when its upper eight bits equal those of the start, or those of the
    // start plus one where the low three bits wrap. We take the decrement once on the bin side, so
    // no slot needs a carry chain.
    logic [7:0] bin_high;
    logic [7:0] bin_high_less_one;

    assign bin_high = bin[10:3];
    assign bin_high_less_one = bin_high - 8'd1;

    logic [SLOTS-1:0] in_window;
    logic [2:0]       distance [SLOTS];

    for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
        logic [10:0] start;
        logic        wrapped;

        assign start = slot_start[11*s +: 11];
        assign wrapped = bin[2:0] < start[2:0];
        assign in_window[s] = wrapped ? (bin_high_less_one == start[10:3]) : (bin_high == start[10:3]);
        assign distance[s] = bin[2:0] - start[2:0];
    end

    // Lowest-numbered slot wins
    always_comb begin
        hit = 1'b0;
        slot = '0;
        offset = '0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            if (in_window[s]) begin
                hit = 1'b1;
                slot = 4'(s);
                offset = distance[s];
            end
        end
    end

endmodule
