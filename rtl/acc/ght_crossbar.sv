`default_nettype none

// Crossbar of one scale group, from the heads of the eight lane FIFOs to the 12
// banks. Each bank grants one requesting lane a clock, round-robin over the lanes,
// and only registered state feeds the requests. The grant is registered, and in the
// next clock the granted head is in flight and is read into the bank's S0 register
// while it can no longer change. In that clock the lane requests with the entry
// behind the head, which is the head by its own in-flight clock, so a lane can hand
// out one entry a clock while the data multiplexers see the heads alone.
module ght_crossbar (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  enable,

    input  logic [7:0][11:0]      head_request,
    input  logic [7:0][11:0]      next_request,
    input  logic [7:0][10:0]      head_word,
    input  logic [7:0][2:0][4:0]  head_weight,
    output logic [7:0]            head_leave,

    output logic [11:0]           update_valid,
    output logic [11:0][10:0]     update_word,
    output logic [11:0][2:0][4:0] update_weight
);

    localparam int Lanes = 8;
    localparam int Banks = 12;

    // Grant register, which also marks the heads in flight
    logic [Banks-1:0][Lanes-1:0] select_q;
    logic [Lanes-1:0]            granted_q;

    assign head_leave = granted_q;

    // Requests. A head in flight makes no request, so no bank can grant it twice.
    logic [Banks-1:0][Lanes-1:0] request;

    always_comb begin
        for (int b = 0; b < Banks; b++)
            for (int l = 0; l < Lanes; l++)
                request[b][l] = enable && (head_leave[l] ? next_request[l][b] : head_request[l][b]);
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

    // Either grant puts its entry in the head for the in-flight clock. Each lane also
    // keeps one register of whether any bank granted it, equal to the OR of its bits
    // of select_q, so the flag leaves one place rather than twelve. The loop from
    // that flag through the requests and the grants back to it still spans the bank
    // row in one clock, and it is the group's worst path out of context.
    logic [Lanes-1:0] granted;

    always_comb begin
        for (int l = 0; l < Lanes; l++) begin
            granted[l] = 1'b0;
            for (int b = 0; b < Banks; b++)
                granted[l] = granted[l] || grant[b][l];
        end
    end

    always_ff @(posedge clk) begin
        select_q  <= grant;
        granted_q <= granted;
        if (rst) begin
            select_q  <= '0;
            granted_q <= '0;
        end
    end

    // Granted head, zero when there is none
    always_comb begin
        for (int b = 0; b < Banks; b++) begin
            update_valid[b]  = |select_q[b];
            update_word[b]   = '0;
            update_weight[b] = '0;
            for (int l = 0; l < Lanes; l++) begin
                update_word[b]   = update_word[b] | (select_q[b][l] ? head_word[l] : 11'd0);
                update_weight[b] = update_weight[b] | (select_q[b][l] ? head_weight[l] : 15'd0);
            end
        end
    end

endmodule

`default_nettype wire
