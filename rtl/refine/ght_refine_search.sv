// Candidate ranking over a search window of the one-bit maps
//
// The one to three map words of a point are placed side by side and shifted so
// that the ranking centre e sits in the middle of a 51-bit vector, whose ring d
// holds pixels e + d and e - d. Ranking by distance to the predicted place is
// ring order with the preferred side first, so the candidates are the two lowest
// set rings or both sides of the first. The pipeline takes a word every clock
// and never stalls.
`default_nettype none

module ght_refine_search (
    input  wire logic              clk,
    input  wire logic              rst,
    input  wire logic              clear,

    // Point context from prediction
    input  wire logic              point_push,
    input  wire logic [5:0]        point_shift,
    input  wire logic [4:0]        point_right_reach,
    input  wire logic signed [5:0] point_left_reach,
    input  wire logic              point_right_first,
    input  wire logic [9:0]        point_centre,
    input  wire logic              point_centre_minus,
    input  wire logic              point_horizontal,
    input  wire logic [9:0]        point_other,
    input  wire logic [8:0]        point_angle,

    // Map words in request order
    input  wire logic              word_valid,
    input  wire logic              word_last,
    input  wire logic [35:0]       word,

    // Ranked point, one clock
    output logic                   ranked,
    output logic [1:0]             candidates,
    output logic                   horizontal,
    output logic [9:0]             other,
    output logic [9:0]             position1,
    output logic [9:0]             position2,
    output logic signed [5:0]      delta1,
    output logic signed [5:0]      delta2,
    output logic [8:0]             angle
);

    localparam int CONTEXT = 6 + 5 + 6 + 1 + 10 + 1 + 1 + 10 + 9;

    // Contexts of points whose words are due
    logic [CONTEXT-1:0] context_in;
    logic [CONTEXT-1:0] context_head;
    logic               context_empty;
    logic               take;

    assign context_in = {point_shift, point_right_reach, point_left_reach, point_right_first,
                         point_centre, point_centre_minus, point_horizontal, point_other, point_angle};

    ght_refine_queue #(.WIDTH(CONTEXT)) contexts (
        .clk, .rst, .clear,
        .push      (point_push),
        .push_data (context_in),
        .pop       (take),
        .head      (context_head),
        .empty     (context_empty)
    );

    assign take = word_valid && word_last;

    // Words side by side, lowest position first, kept until the next point's
    // first word overwrites them
    logic [1:0]   slot;
    logic [107:0] words;

    always_ff @(posedge clk) begin
        if (word_valid) begin
            if (slot == 2'd0) words[35:0]   <= word;
            if (slot == 2'd1) words[71:36]  <= word;
            if (slot == 2'd2) words[107:72] <= word;
            slot <= word_last ? 2'd0 : slot + 1'b1;
        end
        if (rst || clear) slot <= '0;
    end

    // S1: context of the point whose last word has come
    logic               s1_valid;
    logic [5:0]         s1_shift;
    logic [4:0]         s1_right_reach;
    logic signed [5:0]  s1_left_reach;
    logic               s1_right_first;
    logic [9:0]         s1_centre;
    logic               s1_centre_minus;
    logic               s1_horizontal;
    logic [9:0]         s1_other;
    logic [8:0]         s1_angle;

    always_ff @(posedge clk) begin
        s1_valid <= take && !rst && !clear;
        if (take)
            {s1_shift, s1_right_reach, s1_left_reach, s1_right_first, s1_centre, s1_centre_minus,
             s1_horizontal, s1_other, s1_angle} <= context_head;
    end

    // S2: vector around e, bit k is pixel e - 25 + k
    // The words start at the window's first word, and 26 zero bits below stand
    // for the pixels before it (and for pixel -1 when e is there). Each stage of
    // the shifter keeps only the bits that later stages can still reach.
    logic [113:0]      padded;
    logic [81:0]       by32;
    logic [65:0]       by16;
    logic [57:0]       by8;
    logic [53:0]       by4;
    logic [51:0]       by2;
    logic [50:0]       vector;
    logic              s2_valid;
    logic [50:0]       s2_vector;
    logic [4:0]        s2_right_reach;
    logic signed [5:0] s2_left_reach;
    logic              s2_right_first;
    logic [9:0]        s2_centre;
    logic              s2_centre_minus;
    logic              s2_horizontal;
    logic [9:0]        s2_other;
    logic [8:0]        s2_angle;

    assign padded = {3'd0, words[84:0], 26'd0};
    assign by32   = s1_shift[5] ? padded[32 +: 82] : padded[0 +: 82];
    assign by16   = s1_shift[4] ? by32[16 +: 66] : by32[0 +: 66];
    assign by8    = s1_shift[3] ? by16[8 +: 58] : by16[0 +: 58];
    assign by4    = s1_shift[2] ? by8[4 +: 54] : by8[0 +: 54];
    assign by2    = s1_shift[1] ? by4[2 +: 52] : by4[0 +: 52];
    assign vector = s1_shift[0] ? by2[1 +: 51] : by2[0 +: 51];

    always_ff @(posedge clk) begin
        s2_valid <= s1_valid && !rst && !clear;
        s2_vector       <= vector;
        s2_right_reach  <= s1_right_reach;
        s2_left_reach   <= s1_left_reach;
        s2_right_first  <= s1_right_first;
        s2_centre       <= s1_centre;
        s2_centre_minus <= s1_centre_minus;
        s2_horizontal   <= s1_horizontal;
        s2_other        <= s1_other;
        s2_angle        <= s1_angle;
    end

    // S3: rings inside the window and the lowest one
    logic [25:0] right_ring;
    logic [25:0] left_ring;
    logic [25:0] rings;

    // Rings 0 to n, from a table so that no comparators are built
    function automatic logic [25:0] reach_mask(input logic [4:0] n);
        logic [25:0] table_out [32];
        for (int r = 0; r < 32; r++) table_out[r] = r > 25 ? '1 : 26'((64'd1 << (r + 1)) - 1);
        return table_out[n];
    endfunction

    logic [25:0] right_mask;
    logic [25:0] left_mask;
    logic [25:0] right_bits;
    logic [25:0] left_bits;

    assign right_mask = reach_mask(s2_right_reach);
    assign left_mask  = s2_left_reach < 0 ? 26'd0 : reach_mask(5'(s2_left_reach)) & ~26'd1;

    always_comb
        for (int d = 0; d < 26; d++) begin
            right_bits[d] = s2_vector[25 + d];
            left_bits[d]  = s2_vector[25 - d];
        end

    assign right_ring = right_bits & right_mask;
    assign left_ring  = left_bits & left_mask;

    assign rings = right_ring | left_ring;

    logic              s3_valid;
    logic [25:0]       s3_first;
    logic [25:0]       s3_rest;
    logic [25:0]       s3_right;
    logic [25:0]       s3_left;
    logic              s3_right_first;
    logic [9:0]        s3_centre;
    logic              s3_centre_minus;
    logic              s3_horizontal;
    logic [9:0]        s3_other;
    logic [8:0]        s3_angle;

    always_ff @(posedge clk) begin
        s3_valid <= s2_valid && !rst && !clear;
        s3_first        <= rings & (~rings + 26'd1);
        s3_rest         <= rings & (rings - 26'd1);
        s3_right        <= right_ring;
        s3_left         <= left_ring;
        s3_right_first  <= s2_right_first;
        s3_centre       <= s2_centre;
        s3_centre_minus <= s2_centre_minus;
        s3_horizontal   <= s2_horizontal;
        s3_other        <= s2_other;
        s3_angle        <= s2_angle;
    end

    // S4: second ring, ring numbers and sides
    function automatic logic [4:0] ring_number(input logic [25:0] one_hot);
        logic [4:0] number;
        number = '0;
        for (int d = 0; d < 26; d++)
            if (one_hot[d]) number = number | 5'(d);
        return number;
    endfunction

    logic [25:0] second;
    logic        first_found;
    logic        both_sides;
    logic        preferred_at_first;
    logic        preferred_at_second;

    assign second             = s3_rest & (~s3_rest + 26'd1);
    assign first_found        = s3_first != '0;
    assign both_sides         = (s3_first & s3_right & s3_left) != '0;
    assign preferred_at_first = ((s3_right_first ? s3_right : s3_left) & s3_first) != '0;
    assign preferred_at_second = ((s3_right_first ? s3_right : s3_left) & second) != '0;

    logic              s4_valid;
    logic [1:0]        s4_candidates;
    logic [4:0]        s4_ring1;
    logic [4:0]        s4_ring2;
    logic              s4_right1;
    logic              s4_right2;
    logic [9:0]        s4_centre;
    logic              s4_centre_minus;
    logic              s4_horizontal;
    logic [9:0]        s4_other;
    logic [8:0]        s4_angle;

    // Ring 0 is pixel e alone and counts as the right side
    always_ff @(posedge clk) begin
        s4_valid <= s3_valid && !rst && !clear;
        s4_ring1 <= ring_number(s3_first);
        s4_right1 <= s3_first[0] || (preferred_at_first ? s3_right_first : !s3_right_first);
        if (!first_found) begin
            s4_candidates <= 2'd0;
        end else if (both_sides) begin
            s4_candidates <= 2'd2;
        end else begin
            s4_candidates <= second != '0 ? 2'd2 : 2'd1;
        end
        if (both_sides) begin
            s4_ring2  <= ring_number(s3_first);
            s4_right2 <= !s3_right_first;
        end else begin
            s4_ring2  <= ring_number(second);
            s4_right2 <= preferred_at_second ? s3_right_first : !s3_right_first;
        end
        s4_centre       <= s3_centre;
        s4_centre_minus <= s3_centre_minus;
        s4_horizontal   <= s3_horizontal;
        s4_other        <= s3_other;
        s4_angle        <= s3_angle;
    end

    // S5: pixels of the candidates, offsets from the centre
    logic signed [5:0] offset1;
    logic signed [5:0] offset2;

    assign offset1 = (s4_right1 ? 6'(s4_ring1) : -6'(s4_ring1)) - 6'(s4_centre_minus);
    assign offset2 = (s4_right2 ? 6'(s4_ring2) : -6'(s4_ring2)) - 6'(s4_centre_minus);

    always_ff @(posedge clk) begin
        ranked     <= s4_valid && !rst && !clear;
        candidates <= s4_candidates;
        horizontal <= s4_horizontal;
        other      <= s4_other;
        position1  <= s4_centre + 10'(offset1);
        position2  <= s4_centre + 10'(offset2);
        delta1     <= offset1;
        delta2     <= offset2;
        angle      <= s4_angle;
    end

    logic unused;
    assign unused = ^{context_empty, words[107:85]};

endmodule

`default_nettype wire
