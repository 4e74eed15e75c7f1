`default_nettype none

// Lane FIFO of one scale group. The two oldest entries sit in the window registers
// (slot 0 the older) and the rest wait in a small distributed RAM. Banks can take
// either slot, and the window is refilled from the RAM in the same clock. A vote
// for the bank and word of the newest entry is merged into it while its field
// weight is below 31 and it is not being taken.
module ght_lane_fifo #(
    parameter int DEPTH = 8
) (
    input  logic                 clk,
    input  logic                 rst,

    input  logic                 push_valid,
    input  logic [3:0]           push_bank,
    input  logic [10:0]          push_word,
    input  logic [1:0]           push_field,
    output logic                 ready,
    output logic                 empty,

    output logic [1:0]           slot_valid,
    output logic [1:0][3:0]      slot_bank,
    output logic [1:0][10:0]     slot_word,
    output logic [1:0][2:0][4:0] slot_weight,
    input  logic [1:0]           slot_take
);

    localparam int QueueBits = $clog2(DEPTH > 4 ? DEPTH - 2 : 2);
    localparam int WeightMax = 31;

    typedef struct packed {
        logic [3:0]      bank;
        logic [10:0]     word;
        logic [2:0][4:0] weight;
    } entry_t;

    if (DEPTH < 3) begin : g_depth_check
        $error("ght_lane_fifo needs DEPTH of 3 or more");
    end

    entry_t               window [2];
    entry_t               queue [2**QueueBits];
    logic [QueueBits-1:0] head, tail;
    logic [DEPTH:0]       fill;

    // Newest entry, wherever it is kept
    entry_t newest;

    // The fill level is also kept one-hot, so that the window control after
    // slot_take stays a few LUTs deep.
    assign ready      = !fill[DEPTH];
    assign empty      = fill[0];
    assign slot_valid = {!fill[0] && !fill[1], !fill[0]};

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            slot_bank[s]   = window[s].bank;
            slot_word[s]   = window[s].word;
            slot_weight[s] = window[s].weight;
        end
    end

    // Merge or append
    logic                 newest_taken, merge, append;
    entry_t               incoming, newest_next;
    logic [DEPTH:0]       fill_next;

    always_comb begin
        newest_taken = (fill[1] && slot_take[0]) || (fill[2] && slot_take[1]);
        merge        = push_valid && !empty && !newest_taken &&
                       newest.bank == push_bank && newest.word == push_word &&
                       newest.weight[push_field] != 5'(WeightMax);
        append       = push_valid && !merge;

        incoming.bank   = push_bank;
        incoming.word   = push_word;
        incoming.weight = '0;
        incoming.weight[push_field] = 5'd1;

        if (append) newest_next = incoming;
        else if (newest_taken) newest_next = window[0];
        else newest_next = newest;
        if (merge) newest_next.weight[push_field] = newest.weight[push_field] + 5'd1;

        case ({slot_take, append})
            3'b001:         fill_next = fill << 1;
            3'b010, 3'b100,
            3'b111:         fill_next = fill >> 1;
            3'b110:         fill_next = fill >> 2;
            default:        fill_next = fill;
        endcase
    end

    // Window refill from the kept slots, then the RAM
    logic [1:0] kept;
    logic [1:0] queued;
    logic [1:0] pulled;
    entry_t     queue_first, queue_second;

    always_comb begin
        kept[0] = !fill[0] && !slot_take[0];
        kept[1] = !fill[0] && !fill[1] && !slot_take[1];
        if (fill[3]) queued = 2'd1;
        else if (fill[0] || fill[1] || fill[2]) queued = 2'd0;
        else queued = 2'd2;

        case (kept)
            2'b11:        pulled = 2'd0;
            2'b01, 2'b10: pulled = queued == 2'd0 ? 2'd0 : 2'd1;
            default:      pulled = queued;
        endcase

        queue_first  = queue[head];
        queue_second = queue[head + QueueBits'(1)];
    end

    always_ff @(posedge clk) begin
        // The entry that becomes newest always comes from newest_next, so merges
        // and appends into the window need no path of their own.
        if (fill_next[1]) window[0] <= newest_next;
        else if (kept[0]) window[0] <= window[0];
        else if (kept[1]) window[0] <= window[1];
        else window[0] <= queue_first;

        if (fill_next[2]) window[1] <= newest_next;
        else if (kept == 2'b11) window[1] <= window[1];
        else if (kept != 2'b00) window[1] <= queue_first;
        else window[1] <= queue_second;
    end

    // RAM write: append behind the window, or merge into the newest queued entry
    logic queue_append, queue_merge;

    always_comb begin
        queue_append = append && 3'(kept[0]) + 3'(kept[1]) + 3'(queued) >= 3'd2;
        queue_merge  = merge && !fill[0] && !fill[1] && !fill[2];
    end

    always_ff @(posedge clk) begin
        if (queue_append) queue[tail] <= newest_next;
        else if (queue_merge) queue[tail - QueueBits'(1)] <= newest_next;
    end

    always_ff @(posedge clk) begin
        newest <= newest_next;
        head   <= head + QueueBits'(pulled);
        if (queue_append) tail <= tail + QueueBits'(1);
        fill   <= fill_next;
        if (rst) begin
            fill  <= (DEPTH + 1)'(1);
            head  <= '0;
            tail  <= '0;
        end
    end

endmodule

`default_nettype wire
