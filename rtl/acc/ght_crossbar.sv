`default_nettype none

// Crossbar of one scale group, from the 16 window slots of the eight lane FIFOs
// to the 12 banks. Each bank grants one lane round-robin (older slot first) and
// every slot holding the granted bank and word is taken with it. The taken slots
// are registered, and their weights are summed into the bank updates a clock later.
module ght_crossbar (
    input  logic                      clk,
    input  logic                      rst,
    input  logic                      enable,

    input  logic [7:0][1:0]           slot_valid,
    input  logic [7:0][1:0][3:0]      slot_bank,
    input  logic [7:0][1:0][10:0]     slot_word,
    input  logic [7:0][1:0][2:0][4:0] slot_weight,
    output logic [7:0][1:0]           slot_take,

    output logic [11:0]               update_valid,
    output logic [11:0][10:0]         update_word,
    output logic [11:0][2:0][8:0]     update_weight,

    output logic                      busy
);

    localparam int Lanes = 8;
    localparam int Slots = 16;
    localparam int Banks = 12;

    // Flatten lane and slot into one index, slot 0 of lane l at 2 l
    logic [Slots-1:0]       valid;
    logic [Slots-1:0][3:0]  bank;
    logic [Slots-1:0][10:0] word;

    always_comb begin
        for (int l = 0; l < Lanes; l++)
            for (int s = 0; s < 2; s++) begin
                valid[2*l+s] = slot_valid[l][s] && enable;
                bank[2*l+s]  = slot_bank[l][s];
                word[2*l+s]  = slot_word[l][s];
            end
    end

    // Same bank and word for every pair of slots
    logic [Slots-1:0][Slots-1:0] same;

    always_comb begin
        for (int a = 0; a < Slots; a++) begin
            same[a][a] = 1'b1;
            for (int b = a + 1; b < Slots; b++) begin
                same[a][b] = bank[a] == bank[b] && word[a] == word[b];
                same[b][a] = same[a][b];
            end
        end
    end

    // Round-robin grant per bank, in matrix form. Lanes at or above the pointer
    // (mask bit set) come first, then the lower lanes, each in lane order.
    logic [Banks-1:0][Lanes-1:0] priority_mask;
    logic [Banks-1:0][Lanes-1:0] request, first_slot, grant;

    always_comb begin
        for (int b = 0; b < Banks; b++) begin
            for (int l = 0; l < Lanes; l++) begin
                first_slot[b][l] = valid[2*l] && bank[2*l] == 4'(b);
                request[b][l]    = first_slot[b][l] || (valid[2*l+1] && bank[2*l+1] == 4'(b));
            end

            for (int l = 0; l < Lanes; l++) begin
                logic beaten;
                beaten = 1'b0;
                for (int j = 0; j < Lanes; j++)
                    if (j != l) begin
                        logic ahead;
                        ahead  = priority_mask[b][j] == priority_mask[b][l] ? j < l
                                                                             : priority_mask[b][j];
                        beaten = beaten || (request[b][j] && ahead);
                    end
                grant[b][l] = request[b][l] && !beaten;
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

    // Chosen slot of each bank, then every slot that matches it
    logic [Slots-1:0] chosen, take;

    always_comb begin
        for (int l = 0; l < Lanes; l++) begin
            chosen[2*l]   = 1'b0;
            chosen[2*l+1] = 1'b0;
            for (int b = 0; b < Banks; b++) begin
                chosen[2*l]   = chosen[2*l] || (grant[b][l] && first_slot[b][l]);
                chosen[2*l+1] = chosen[2*l+1] || (grant[b][l] && !first_slot[b][l]);
            end
        end

        for (int a = 0; a < Slots; a++)
            take[a] = valid[a] && |(chosen & same[a]);

        for (int l = 0; l < Lanes; l++)
            slot_take[l] = take[2*l +: 2];
    end

    // Taken slots
    logic [Slots-1:0]           taken_q;
    logic [Slots-1:0][3:0]      bank_q;
    logic [Slots-1:0][10:0]     word_q;
    logic [Slots-1:0][2:0][4:0] weight_q;

    always_ff @(posedge clk) begin
        taken_q <= take;
        for (int l = 0; l < Lanes; l++)
            for (int s = 0; s < 2; s++) begin
                bank_q[2*l+s]   <= slot_bank[l][s];
                word_q[2*l+s]   <= slot_word[l][s];
                weight_q[2*l+s] <= slot_weight[l][s];
            end
        if (rst) taken_q <= '0;
    end

    assign busy = |taken_q;

    // Combine into bank updates. Both slots of a lane can only join the same bank
    // with the same word, so their weights are summed once per lane and each bank
    // picks one of the lane's three candidates.
    logic [Lanes-1:0][2:0][5:0] lane_sum;

    always_comb begin
        for (int l = 0; l < Lanes; l++)
            for (int f = 0; f < 3; f++)
                lane_sum[l][f] = 6'(weight_q[2*l][f]) + 6'(weight_q[2*l+1][f]);
    end

    logic [Banks-1:0][2:0][Lanes-1:0][5:0] part;
    logic [Banks-1:0][2:0][3:0][6:0]       level1;
    logic [Banks-1:0][2:0][1:0][7:0]       level2;

    always_comb begin
        for (int b = 0; b < Banks; b++) begin
            logic [Slots-1:0] select;
            for (int a = 0; a < Slots; a++) select[a] = taken_q[a] && bank_q[a] == 4'(b);

            update_valid[b] = |select;
            update_word[b]  = '0;
            for (int a = 0; a < Slots; a++)
                update_word[b] = update_word[b] | (select[a] ? word_q[a] : 11'd0);

            for (int f = 0; f < 3; f++) begin
                for (int l = 0; l < Lanes; l++)
                    case (select[2*l +: 2])
                        2'b01:   part[b][f][l] = 6'(weight_q[2*l][f]);
                        2'b10:   part[b][f][l] = 6'(weight_q[2*l+1][f]);
                        2'b11:   part[b][f][l] = lane_sum[l][f];
                        default: part[b][f][l] = 6'd0;
                    endcase
                for (int i = 0; i < 4; i++)
                    level1[b][f][i] = 7'(part[b][f][2*i]) + 7'(part[b][f][2*i+1]);
                for (int i = 0; i < 2; i++)
                    level2[b][f][i] = 8'(level1[b][f][2*i]) + 8'(level1[b][f][2*i+1]);
                update_weight[b][f] = 9'(level2[b][f][0]) + 9'(level2[b][f][1]);
            end
        end
    end

endmodule

`default_nettype wire
