`default_nettype none

// Lane FIFO of one scale group. The oldest entry sits in the head register with its
// one-hot bank request, and the rest queue behind it in a small distributed RAM. A
// head granted by its bank is in flight for the next clock, as told by head_leave,
// and leaves at the end of it. In that clock the first queued entry requests in its
// place (next_request), since it is the head by its own in-flight clock. A vote for
// the bank and word of the newest entry is merged into it while that entry is not in
// flight and its field weight is below 31.
module ght_lane_fifo #(
    parameter int DEPTH = 16
) (
    input  logic              clk,
    input  logic              rst,

    input  logic              push_valid,
    input  logic [3:0]        push_bank,
    input  logic [10:0]       push_word,
    input  logic [1:0]        push_field,
    output logic              room,
    output logic              empty,

    output logic [11:0]       head_request,
    output logic [11:0]       next_request,
    output logic [10:0]       head_word,
    output logic [2:0][4:0]   head_weight,
    input  logic              head_leave
);

    localparam int QueueBits = $clog2(DEPTH - 1);
    localparam int WeightMax = 31;

    if (DEPTH < 4) begin : g_depth_check
        $error("ght_lane_fifo needs DEPTH of 4 or more");
    end

    function automatic logic [11:0] bank_bit(logic [3:0] bank);
        return 12'(1) << bank;
    endfunction

    // Increment in LUTs, because a carry chain for five bits costs more here
    function automatic logic [4:0] increment(logic [4:0] value);
        logic [4:0] sum;
        for (int i = 0; i < 5; i++) sum[i] = value[i] ^ &(value | (5'h1f << i));
        return sum;
    endfunction

    // Fill, with the head counted
    localparam int FillBits = $clog2(DEPTH + 1);

    logic [FillBits-1:0] fill;
    logic                queued_none, queued_one;

    assign empty       = fill == '0;
    assign queued_none = fill <= FillBits'(1);
    assign queued_one  = fill == FillBits'(2);

    // Room is kept for the entries that can still arrive after the count is taken:
    // one in the group's input register, one sent in the clock of the sample and one
    // sent in the clock before vote_ready shows it.
    assign room = fill <= FillBits'(DEPTH - 3);

    // Copy of the newest entry, wherever it is kept. It is the head while nothing is
    // queued, and once it has left the FIFO is empty and the stale copy is not used.
    logic [3:0]      newest_bank;
    logic [10:0]     newest_word;
    logic [2:0][4:0] newest_weight;
    logic            newest_in_flight;
    logic            newest_same, newest_open;

    always_comb begin
        newest_in_flight = queued_none && head_leave;
        newest_same      = newest_bank == push_bank && newest_word == push_word;
        case (push_field)
            2'd0:    newest_open = newest_weight[0] != 5'(WeightMax);
            2'd1:    newest_open = newest_weight[1] != 5'(WeightMax);
            default: newest_open = newest_weight[2] != 5'(WeightMax);
        endcase
    end

    // Merge or append. The merge decision is the deep term, so it only picks
    // between results that are ready without it. A merge in the clock in which the
    // head is granted is safe, because the bank takes the head at the end of the
    // in-flight clock that follows.
    logic            merge, append, queue_merge;
    logic [2:0][4:0] incoming, merged, entry_weight;

    always_comb begin
        merge  = push_valid && !empty && !newest_in_flight && newest_same && newest_open;
        append = push_valid && !merge;

        // Queued entries are never in flight, which keeps this term off the head_leave path
        queue_merge = push_valid && !queued_none && newest_same && newest_open;

        for (int f = 0; f < 3; f++) begin
            incoming[f] = {4'd0, push_field == 2'(f)};
            merged[f]   = push_field == 2'(f) ? increment(newest_weight[f]) : newest_weight[f];
        end
        entry_weight = merge ? merged : incoming;
    end

    always_ff @(posedge clk) begin
        if (push_valid) begin
            newest_bank   <= push_bank;
            newest_word   <= push_word;
            newest_weight <= entry_weight;
        end
    end

    // Queue RAM, written on every vote: a merge at the newest queued entry and
    // anything else at the tail. A write that is not kept lands in a free entry.
    logic [29:0]          queue [2**QueueBits];
    logic [QueueBits-1:0] first, tail;
    logic [3:0]           first_bank;
    logic [10:0]          first_word;
    logic [2:0][4:0]      first_weight;
    logic [QueueBits-1:0] write_address;

    assign write_address = queue_merge ? tail - QueueBits'(1) : tail;

    always_ff @(posedge clk) begin
        if (push_valid)
            queue[write_address] <= {push_bank, push_word, entry_weight};
    end

    assign {first_bank, first_word, first_weight} = queue[first];

    // Head register. The first queued entry moves up when the head leaves, and a vote
    // goes straight to the head when the queue behind it is empty.
    logic take_queue, take_push, queue_append, head_merge;

    always_comb begin
        take_queue   = head_leave && !queued_none;
        take_push    = push_valid && queued_none && (empty || head_leave);
        queue_append = append && !take_push;
        head_merge   = merge && (queued_none || (queued_one && head_leave));
    end

    // The RAM write of a merge into the first queued entry lands on the edge on which
    // that entry moves up, so the head takes the merged weights from the vote path.
    always_ff @(posedge clk) begin
        if (take_queue) begin
            head_word    <= first_word;
            head_request <= bank_bit(first_bank);
        end else if (take_push) begin
            head_word    <= push_word;
            head_request <= bank_bit(push_bank);
        end else if (head_leave) begin
            head_request <= '0;
        end

        if (take_push || head_merge) head_weight <= entry_weight;
        else if (take_queue) head_weight <= first_weight;

        if (rst) head_request <= '0;
    end

    // Request of the first queued entry, registered. A copy of the bank field with a
    // read port one entry further lets the register follow the queue as the head
    // takes its first entry.
    logic [3:0] bank_copy [2**QueueBits];
    logic [3:0] second_bank;

    always_ff @(posedge clk) begin
        if (push_valid)
            bank_copy[write_address] <= push_bank;
    end

    assign second_bank = bank_copy[first + QueueBits'(1)];

    always_ff @(posedge clk) begin
        if (queued_none || (queued_one && take_queue))
            next_request <= queue_append ? bank_bit(push_bank) : '0;
        else if (take_queue)
            next_request <= bank_bit(second_bank);
        else
            next_request <= bank_bit(first_bank);
        if (rst) next_request <= '0;
    end

    // Pointers and fill. The fill steps up on an append and down as the head leaves,
    // written as one add of 1 or -1 to keep it to a single carry chain.
    always_ff @(posedge clk) begin
        if (take_queue) first <= first + QueueBits'(1);
        if (queue_append) tail <= tail + QueueBits'(1);
        fill <= fill + {{(FillBits - 1){head_leave && !append}}, head_leave != append};
        if (rst) begin
            fill  <= '0;
            first <= '0;
            tail  <= '0;
        end
    end

endmodule

`default_nettype wire
