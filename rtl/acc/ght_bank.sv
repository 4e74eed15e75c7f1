`default_nettype none

// One accumulator bank: the round-robin arbiter over the eight queues of its cluster
// and 2,048 words of three 12-bit cells behind a read-modify-write pipeline that takes
// one update a clock and never stalls. A granted entry is in flight for one clock, and
// S0 takes it from its queue's read port at the end of that clock. The stages are S0
// (update register), S1 (EBR read), S2 (EBR output register), S3 (saturating add) and
// S4 (write), and the old value of each update is chosen once, while it is in S0: the
// newest matching write, caught from S4 in the stage where it goes by, or the EBR.
module ght_bank (
    input  logic                 clk,
    input  logic                 rst,

    input  logic [7:0]           queue_request,
    input  logic [7:0][10:0]     head_word,
    input  logic [7:0][1:0]      head_field,
    input  logic [7:0][4:0]      head_weight,
    output logic [7:0]           in_flight,
    input  logic                 hold,

    input  logic                 scan_read,
    input  logic                 scan_clear,
    input  logic [10:0]          scan_word,
    output logic [35:0]          read_data,

    output logic                 busy
);

    localparam int Lanes = 8;

    // Round-robin grant. The mask holds the lanes after the one granted last, and the
    // lowest of those that request wins, else the lowest of all. The search holds the
    // arbiter off while it runs.
    logic [Lanes-1:0] request, priority_mask, grant;

    always_comb begin
        logic [Lanes-1:0] masked, source;
        logic             seen;
        request = hold ? '0 : queue_request;
        masked  = request & priority_mask;
        source  = |masked ? masked : request;
        seen    = 1'b0;
        for (int l = 0; l < Lanes; l++) begin
            grant[l] = source[l] && !seen;
            seen     = seen || source[l];
        end
    end

    always_ff @(posedge clk) begin
        in_flight <= grant;
        if (|grant)
            for (int l = 0; l < Lanes; l++)
                priority_mask[l] <= |(grant & ~({Lanes{1'b1}} << l));
        if (rst) begin
            in_flight     <= '0;
            priority_mask <= '1;
        end
    end

    // Entry in flight, zero when there is none, with its weight put in its field
    logic            update_valid;
    logic [10:0]     update_word;
    logic [1:0]      update_field;
    logic [4:0]      entry_weight;
    logic [2:0][4:0] update_weight;

    always_comb begin
        update_valid = |in_flight;
        update_word  = '0;
        update_field = '0;
        entry_weight = '0;
        for (int l = 0; l < Lanes; l++) begin
            update_word  = update_word | (in_flight[l] ? head_word[l] : 11'd0);
            update_field = update_field | (in_flight[l] ? head_field[l] : 2'd0);
            entry_weight = entry_weight | (in_flight[l] ? head_weight[l] : 5'd0);
        end
        for (int f = 0; f < 3; f++)
            update_weight[f] = update_field == 2'(f) ? entry_weight : 5'd0;
    end

    // Pipeline
    localparam int CellMax = 4095;

    logic [35:0] memory [2048];

    // Power-up contents are zero on the EBR as well.
    initial begin
        for (int i = 0; i < 2048; i++) memory[i] = '0;
    end

    // Stage registers. The write flag marks updates and clears, the read flag
    // everything that needs the EBR data.
    logic            s0_write, s1_write, s2_write, s3_write, s4_write;
    logic            s0_read, s1_read;
    logic            s0_clear, s1_clear, s2_clear;
    logic [10:0]     s0_word, s1_word, s2_word, s3_word, s4_word;
    logic [2:0][4:0] s1_weight, s2_weight, s3_weight;
    logic [35:0]     s4_data;

    // S0 update register. The word is zero when no entry is in flight, and none is
    // during the search.
    logic [10:0]     incoming_word;
    logic [2:0][4:0] s0_weight;
    logic            s0_update;

    assign incoming_word = update_word | (scan_read ? scan_word : 11'd0);

    always_ff @(posedge clk) begin
        s0_write  <= update_valid || scan_clear;
        s0_read   <= update_valid || scan_read;
        s0_update <= update_valid;
        s0_word   <= incoming_word;
        s0_weight <= update_weight;
        if (rst) begin
            s0_write  <= 1'b0;
            s0_read   <= 1'b0;
            s0_update <= 1'b0;
        end
    end

    // Forward source of the update in S0, newest write first. Its word is compared
    // with the writes in S1 to S4 from registers, so neither the queue RAM nor the
    // entry select sits in front of the compare, and the nearest match is picked on
    // the way into S1. Search reads are left out of the compare. They never need a
    // forward: the search starts on empty pipelines, lets its reads leave between
    // passes and clears each word only behind its own read.
    logic [4:1] s0_match;
    logic       from_s4_at_s3, from_s4_at_s2, from_s4_at_s1, from_s4_at_s0, from_ram;

    always_comb begin
        s0_match[1] = s0_update && s1_write && s1_word == s0_word;
        s0_match[2] = s0_update && s2_write && s2_word == s0_word;
        s0_match[3] = s0_update && s3_write && s3_word == s0_word;
        s0_match[4] = s0_update && s4_write && s4_word == s0_word;
    end

    // The clear flags are the same in every bank of a group. Kept one set a bank, or
    // synthesis merges them into one register that drives the 432 bits of S3 along the
    // whole row.
    (* keep *)
    always_ff @(posedge clk) begin
        s0_clear <= scan_clear;
        s1_clear <= s0_clear;
        s2_clear <= s1_clear;
        if (rst) s0_clear <= 1'b0;
    end

    always_comb begin
        from_s4_at_s3 = s0_match[1];
        from_s4_at_s2 = s0_match[2] && !s0_match[1];
        from_s4_at_s1 = s0_match[3] && !s0_match[2] && !s0_match[1];
        from_s4_at_s0 = s0_match[4] && !s0_match[3] && !s0_match[2] && !s0_match[1];
        from_ram      = s0_read && s0_match == 4'b0000;
    end

    // S1 EBR read. A write of the same word on this edge leaves the read data
    // undefined, which is why the distance-4 value is caught here. S1 takes the S4
    // value in every clock and its flag beside it, and S2 applies the flag, so the
    // compare drives one register and not the enables of 36.
    logic [35:0] ram_q;
    logic        s1_from_ram, s1_from_s4_at_s0, s1_from_s4_at_s1, s1_from_s4_at_s2, s1_from_s4_at_s3;
    logic [35:0] s1_forward;

    always_ff @(posedge clk) begin
        ram_q <= memory[s0_word];
    end

    always_ff @(posedge clk) begin
        s1_write         <= s0_write;
        s1_read          <= s0_read;
        s1_word          <= s0_word;
        s1_weight        <= s0_weight;
        s1_from_ram      <= from_ram;
        s1_from_s4_at_s0 <= from_s4_at_s0;
        s1_from_s4_at_s1 <= from_s4_at_s1;
        s1_from_s4_at_s2 <= from_s4_at_s2;
        s1_from_s4_at_s3 <= from_s4_at_s3;
        s1_forward       <= s4_data;
        if (rst) begin
            s1_write <= 1'b0;
            s1_read  <= 1'b0;
        end
    end

    // S2 EBR output register, zero unless the EBR data is the one wanted. Every
    // source but one is zero from here on, so the stages below only OR them.
    logic [35:0] s2_ram, s2_forward_early, s2_forward_late;
    logic        s2_from_s4_at_s2, s2_from_s4_at_s3;

    always_ff @(posedge clk) begin
        s2_write         <= s1_write;
        s2_word          <= s1_word;
        s2_weight        <= s1_weight;
        s2_from_s4_at_s2 <= s1_from_s4_at_s2;
        s2_from_s4_at_s3 <= s1_from_s4_at_s3;
        s2_ram           <= s1_read && s1_from_ram ? ram_q : '0;
        s2_forward_early <= s1_from_s4_at_s0 ? s1_forward : '0;
        s2_forward_late  <= s1_from_s4_at_s1 ? s4_data : '0;
        if (rst) s2_write <= 1'b0;
    end

    assign read_data = s2_ram;

    // S3 old value
    logic [35:0] s3_base, s3_forward;
    logic        s3_from_s4;

    always_ff @(posedge clk) begin
        s3_write   <= s2_write;
        s3_word    <= s2_word;
        s3_weight  <= s2_weight;
        s3_from_s4 <= s2_from_s4_at_s3;
        s3_base    <= s2_clear ? '0 : s2_ram | s2_forward_early | s2_forward_late;
        s3_forward <= s2_from_s4_at_s2 ? s4_data : '0;
        if (rst) s3_write <= 1'b0;
    end

    // S3 saturating add
    logic [35:0] s3_old, s3_sum;

    always_comb begin
        s3_old = s3_base | s3_forward | (s3_from_s4 ? s4_data : '0);
        for (int f = 0; f < 3; f++) begin
            logic [12:0] total;
            total = {1'b0, s3_old[12*f +: 12]} + 13'(s3_weight[f]);
            s3_sum[12*f +: 12] = total[12] ? 12'(CellMax) : total[11:0];
        end
    end

    // S4 write
    always_ff @(posedge clk) begin
        s4_write <= s3_write;
        s4_word  <= s3_word;
        s4_data  <= s3_sum;
        if (rst) s4_write <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (s4_write) memory[s4_word] <= s4_data;
    end

    assign busy = s0_read || s0_write || s1_read || s1_write || s2_write || s3_write || s4_write;

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (!rst)
            assert (!(update_valid && scan_read))
                else $error("bank: an update meets a search read");
`endif

endmodule

`default_nettype wire
