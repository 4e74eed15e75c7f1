`default_nettype none

// Lane FIFO of one scale group. The two oldest entries sit in the window registers
// (slot 0 the older) and the rest wait in a small distributed RAM. A slot granted by
// its bank is in flight for the next clock, as told by slot_leave, and leaves at the
// end of it. A vote for the bank and word of the newest entry is merged into it while
// that entry is not in flight and its field weight is below 31.
module ght_lane_fifo #(
    parameter int DEPTH = 8
) (
    input  logic                 clk,
    input  logic                 rst,

    input  logic                 push_valid,
    input  logic [3:0]           push_bank,
    input  logic [10:0]          push_word,
    input  logic [1:0]           push_field,
    output logic                 room,
    output logic                 empty,

    output logic [1:0][11:0]     slot_request,
    output logic [1:0][10:0]     slot_word,
    output logic [1:0][2:0][4:0] slot_weight,
    input  logic [1:0]           slot_leave
);

    localparam int QueueBits = $clog2(DEPTH > 4 ? DEPTH - 2 : 2);
    localparam int WeightMax = 31;

    typedef struct packed {
        logic [3:0]      bank;
        logic [10:0]     word;
        logic [2:0][4:0] weight;
    } entry_t;

    if (DEPTH < 4) begin : g_depth_check
        $error("ght_lane_fifo needs DEPTH of 4 or more");
    end

    entry_t               window [2];
    entry_t               queue [2**QueueBits];
    logic [QueueBits-1:0] head, tail;
    logic [DEPTH:0]       fill;
    logic [1:0]           in_flight;

    assign in_flight = slot_leave;

    // Copy of the newest entry, wherever it is kept
    entry_t newest;
    logic   newest_in_flight;

    // Room is kept for the entries that can still arrive after the count is taken:
    // one in the group's input register, one sent in the clock of the sample and one
    // sent in the clock before vote_ready shows it.
    assign room  = !fill[DEPTH] && !fill[DEPTH-1] && !fill[DEPTH-2];
    assign empty = fill[0];

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            slot_word[s]   = window[s].word;
            slot_weight[s] = window[s].weight;
        end
        newest_in_flight = (fill[1] && in_flight[0]) || (fill[2] && in_flight[1]);
    end

    // Merge or append. The merge decision is the deep term, so it only picks
    // between results that are ready without it.
    logic           merge, append;
    entry_t         incoming, merged;
    logic [DEPTH:0] fill_less;

    always_comb begin
        merge  = push_valid && !empty && !newest_in_flight &&
                 newest.bank == push_bank && newest.word == push_word &&
                 newest.weight[push_field] != 5'(WeightMax);
        append = push_valid && !merge;

        incoming.bank   = push_bank;
        incoming.word   = push_word;
        incoming.weight = '0;
        incoming.weight[push_field] = 5'd1;

        merged = newest;
        merged.weight[push_field] = newest.weight[push_field] + 5'd1;

        case (in_flight)
            2'b01, 2'b10: fill_less = fill >> 1;
            2'b11:        fill_less = fill >> 2;
            default:      fill_less = fill;
        endcase
    end

    // Window refill after the in-flight slots leave
    logic [1:0] pulled;
    logic [1:0] queued;
    entry_t     queue_first, queue_second;

    always_comb begin
        if (fill[0] || fill[1] || fill[2]) queued = 2'd0;
        else if (fill[3]) queued = 2'd1;
        else queued = 2'd2;

        case (in_flight)
            2'b01, 2'b10: pulled = queued == 2'd0 ? 2'd0 : 2'd1;
            2'b11:        pulled = queued;
            default:      pulled = 2'd0;
        endcase

        queue_first  = queue[head];
        queue_second = queue[head + QueueBits'(1)];
    end

    // Every slot first moves up or refills. A vote then lands in the first free
    // slot, and a merge only adds to the weights of the newest entry. The request
    // vectors follow the entries, one bit per bank and zero for an empty slot.
    function automatic logic [11:0] bank_bit(logic [3:0] bank);
        return 12'(1) << bank;
    endfunction

    always_ff @(posedge clk) begin
        case (in_flight)
            2'b01: begin
                window[0]       <= window[1];
                slot_request[0] <= slot_request[1];
                window[1]       <= queue_first;
                slot_request[1] <= bank_bit(queue_first.bank);
            end
            2'b10: begin
                window[1]       <= queue_first;
                slot_request[1] <= bank_bit(queue_first.bank);
            end
            2'b11: begin
                window[0]       <= queue_first;
                slot_request[0] <= bank_bit(queue_first.bank);
                window[1]       <= queue_second;
                slot_request[1] <= bank_bit(queue_second.bank);
            end
            default: ;
        endcase

        for (int s = 0; s < 2; s++) begin
            if (push_valid && fill_less[s]) begin
                window[s]       <= incoming;
                slot_request[s] <= append ? bank_bit(push_bank) : '0;
            end
            if (merge && fill_less[s+1]) window[s].weight <= merged.weight;
        end

        if (fill_less[0]) slot_request[1] <= '0;
        if (fill_less[0] && !append) slot_request[0] <= '0;
        if (fill_less[1] && !append) slot_request[1] <= '0;
        if (rst) slot_request <= '0;
    end

    // Newest entry
    always_ff @(posedge clk) begin
        if (merge) begin
            newest <= merged;
        end else if (append) begin
            newest <= incoming;
        end else if (newest_in_flight) begin
            newest <= window[0];
        end
    end

    // RAM write on every vote, a merge at the newest queued entry and anything else
    // at the tail. We leave the in-flight slots out of this choice to keep the RAM
    // address short. A write that is not kept lands on an entry that is being read
    // out or behind the tail, and the queue never fills the RAM, so it is harmless.
    logic tail_append, tail_merge;

    always_comb begin
        tail_append = append && !fill_less[0] && !fill_less[1];
        tail_merge  = push_valid && !fill[0] && !fill[1] && !fill[2] &&
                      newest.bank == push_bank && newest.word == push_word &&
                      newest.weight[push_field] != 5'(WeightMax);
    end

    always_ff @(posedge clk) begin
        if (tail_merge) queue[tail - QueueBits'(1)] <= merged;
        else if (push_valid) queue[tail] <= incoming;
    end

    always_ff @(posedge clk) begin
        head <= head + QueueBits'(pulled);
        if (tail_append) tail <= tail + QueueBits'(1);
        fill <= append ? fill_less << 1 : fill_less;
        if (rst) begin
            fill <= (DEPTH + 1)'(1);
            head <= '0;
            tail <= '0;
        end
    end

endmodule

`default_nettype wire
