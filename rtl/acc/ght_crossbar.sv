`default_nettype none

// Crossbar of one scale group, from the heads of the eight lane FIFOs to the 12
// banks. Each bank grants one free head a clock, round-robin over the lanes, and only
// registered state feeds the requests. The grant is registered, and in the next clock
// the granted head is in flight and is read into the bank's S0 register while it can
// no longer change. In that clock the entry behind the head requests in its place,
// so a lane can hand out one entry a clock while the data multiplexers see the heads
// alone.
module ght_crossbar (
    input  logic                      clk,
    input  logic                      rst,
    input  logic                      enable,

    input  logic [7:0][1:0][11:0]     slot_request,
    input  logic [7:0][1:0][10:0]     slot_word,
    input  logic [7:0][1:0][2:0][4:0] slot_weight,
    output logic [7:0][1:0]           slot_leave,

    output logic [11:0]               update_valid,
    output logic [11:0][10:0]         update_word,
    output logic [11:0][2:0][4:0]     update_weight
);

    localparam int Lanes = 8;
    localparam int Banks = 12;

    // Grant register, which also marks the heads in flight. Only the bank that
    // granted a head could grant it again, so each bank masks its own grants and the
    // requests need no in-flight flag from the FIFOs.
    logic [Banks-1:0][Lanes-1:0] select_q;

    always_comb begin
        for (int l = 0; l < Lanes; l++) begin
            slot_leave[l][0] = 1'b0;
            for (int b = 0; b < Banks; b++)
                slot_leave[l][0] = slot_leave[l][0] || select_q[b][l];
            slot_leave[l][1] = 1'b0;
        end
    end

    // Requests. Slot 1 asks only while the head is in flight, since it is the head
    // by the time its own grant is in flight.
    logic [Banks-1:0][Lanes-1:0] first_slot, request;

    always_comb begin
        for (int b = 0; b < Banks; b++)
            for (int l = 0; l < Lanes; l++) begin
                first_slot[b][l] = slot_request[l][0][b] && !select_q[b][l];
                request[b][l]    = enable && (first_slot[b][l] ||
                                              (slot_request[l][1][b] && slot_leave[l][0]));
            end
    end

    // Round-robin grant per bank. The mask holds the lanes after the one granted
    // last, and the lowest of those that request wins, else the lowest of all.
    logic [Banks-1:0][Lanes-1:0] priority_mask, grant;

    always_comb begin
        for (int b = 0; b < Banks; b++) begin
            logic [Lanes-1:0] masked, source;
            logic             seen;
            masked = request[b] & priority_mask[b];
            source = |masked ? masked : request[b];
            seen   = 1'b0;
            for (int l = 0; l < Lanes; l++) begin
                grant[b][l] = source[l] && !seen;
                seen        = seen || source[l];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < Banks; b++)
            if (|grant[b])
                for (int l = 0; l < Lanes; l++)
                    priority_mask[b][l] <= |(grant[b] & ~({Lanes{1'b1}} << l));
        if (rst) priority_mask <= '1;
    end

    // Either grant puts its entry in the head for the in-flight clock
    always_ff @(posedge clk) begin
        select_q <= grant;
        if (rst) select_q <= '0;
    end

    // Granted head, zero when there is none
    always_comb begin
        for (int b = 0; b < Banks; b++) begin
            update_valid[b]  = |select_q[b];
            update_word[b]   = '0;
            update_weight[b] = '0;
            for (int l = 0; l < Lanes; l++) begin
                update_word[b]   = update_word[b] | (select_q[b][l] ? slot_word[l][0] : 11'd0);
                update_weight[b] = update_weight[b] | (select_q[b][l] ? slot_weight[l][0] : 15'd0);
            end
        end
    end

endmodule

`default_nettype wire
