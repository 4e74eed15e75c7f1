`default_nettype none

// Queue of one lane at one cluster of three banks. An entry is an update of one cell
// (bank in the cluster, word, field and a weight of up to 31) in distributed RAM, and a
// register copy of the newest entry serves the merge compare. The queue requests the
// bank of its next entry: the oldest, or the one behind it while the oldest is in
// flight, whose bank is read from a second copy of the bank field. The granting bank
// takes the oldest entry from the read port at the end of its in-flight clock.
module ght_cluster_queue #(
    parameter int DEPTH   = 16,
    parameter int MARGIN  = 6,
    parameter int LANE    = 0,
    parameter int CLUSTER = 0
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        push_valid,
    input  logic [1:0]  push_bank,
    input  logic [10:0] push_word,
    input  logic [1:0]  push_field,

    input  logic        in_flight,
    output logic        request,
    output logic [1:0]  request_bank,
    output logic [10:0] head_word,
    output logic [1:0]  head_field,
    output logic [4:0]  head_weight,

    output logic        ready,
    output logic        empty
);

    localparam int AddressBits = $clog2(DEPTH);
    localparam int FillBits    = $clog2(DEPTH + 1);
    localparam int WeightMax   = 31;

    if (DEPTH != 2 ** AddressBits || DEPTH <= MARGIN) begin : g_depth_check
        $error("ght_cluster_queue needs a power-of-two DEPTH above MARGIN");
    end

    // Increment in LUTs, because a carry chain for five bits costs more here
    function automatic logic [4:0] increment(logic [4:0] value);
        logic [4:0] sum;
        for (int i = 0; i < 5; i++) sum[i] = value[i] ^ &(value | (5'h1f << i));
        return sum;
    endfunction

    logic [FillBits-1:0] fill;
    logic                single;

    assign empty  = fill == '0;
    assign single = fill == FillBits'(1);

    // Merge or push
    logic [1:0]  newest_bank;
    logic [10:0] newest_word;
    logic [1:0]  newest_field;
    logic [4:0]  newest_weight;
    logic        merge, push;
    logic [4:0]  entry_weight;

    always_comb begin
        merge = push_valid && !empty && !(single && in_flight)
                && newest_bank == push_bank && newest_word == push_word
                && newest_field == push_field && newest_weight != 5'(WeightMax);
        push  = push_valid && !merge;
        entry_weight = merge ? increment(newest_weight) : 5'd1;
    end

    always_ff @(posedge clk) begin
        if (push_valid) begin
            newest_bank   <= push_bank;
            newest_word   <= push_word;
            newest_field  <= push_field;
            newest_weight <= entry_weight;
        end
    end

    // Entry RAM and the copy of its bank field, one write a vote: a merge rewrites the
    // newest entry, a push writes behind it
    logic [19:0]            entries [DEPTH];
    logic [1:0]             banks [DEPTH];
    logic [AddressBits-1:0] first, second, tail, newest, write_address;
    logic [1:0]             head_bank;

    assign write_address = merge ? newest : tail;

    always_ff @(posedge clk) begin
        if (push_valid) begin
            entries[write_address] <= {push_bank, push_word, push_field, entry_weight};
            banks[write_address]   <= push_bank;
        end
    end

    assign {head_bank, head_word, head_field, head_weight} = entries[first];

    // second is always first + 1. It is a register of its own so that the bank-field
    // read sits right behind a register, in the cluster's one-clock arbitration loop.

    // Request with the oldest entry, or with the next one while the oldest is in flight
    assign request      = !(empty || (single && in_flight));
    assign request_bank = in_flight ? banks[second] : head_bank;

    // Pointers, fill and ready. The fills one up and one down come from the register
    // alone, so the in-flight flag and the merge decision only pick one of three. The
    // ready bit looks at the fill alone, at the start of the clock.
    logic [FillBits-1:0] fill_up, fill_down;

    assign fill_up   = fill + FillBits'(1);
    assign fill_down = fill - FillBits'(1);

    always_ff @(posedge clk) begin
        if (in_flight) begin
            first  <= second;
            second <= second + AddressBits'(1);
        end
        if (push) begin
            tail   <= tail + AddressBits'(1);
            newest <= tail;
        end
        if (push && !in_flight) fill <= fill_up;
        else if (!push && in_flight) fill <= fill_down;
        ready <= fill <= FillBits'(DEPTH - MARGIN);
        if (rst) begin
            first  <= '0;
            second <= AddressBits'(1);
            tail   <= '0;
            fill   <= '0;
            ready  <= 1'b1;
        end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(push && !in_flight && fill == FillBits'(DEPTH)))
                else $error("queue of lane %0d at cluster %0d: push into a full queue", LANE, CLUSTER);
            assert (!(in_flight && empty))
                else $error("queue of lane %0d at cluster %0d: grant of an empty queue", LANE, CLUSTER);
            assert (second == first + AddressBits'(1))
                else $error("queue of lane %0d at cluster %0d: second pointer apart from first", LANE, CLUSTER);
        end
    end
`endif

endmodule

`default_nettype wire
