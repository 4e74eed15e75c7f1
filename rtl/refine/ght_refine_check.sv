// Angle check of the ranked candidates against their edge-map words
//
// A point's candidates come in one word (one candidate, or two in the same word)
// or in two consecutive words. The first candidate whose angle is within the
// tolerance of the predicted one is the match.
`default_nettype none

module ght_refine_check (
    input  wire logic              clk,
    input  wire logic              rst,
    input  wire logic              clear,
    input  wire logic [4:0]        tolerance,
    input  wire logic [8:0]        tolerance_wrap,    // 480 - tolerance

    // Ranked points with candidates, in request order
    input  wire logic              ranked_push,
    input  wire logic [8:0]        ranked_angle,
    input  wire logic [1:0]        ranked_field1,
    input  wire logic [1:0]        ranked_field2,
    input  wire logic signed [5:0] ranked_delta1,
    input  wire logic signed [5:0] ranked_delta2,
    input  wire logic              ranked_pair,
    input  wire logic              ranked_two_reads,

    // Edge-map words
    input  wire logic              word_valid,
    input  wire logic [35:0]       word,

    // Verdict of a point
    output logic                   verdict_valid,
    output logic                   verdict_match,
    output logic signed [5:0]      verdict_delta
);

    // Points waiting for their words
    logic [26:0]       head;
    logic              empty;
    logic [8:0]        angle;
    logic [1:0]        field1;
    logic [1:0]        field2;
    logic signed [5:0] delta1;
    logic signed [5:0] delta2;
    logic              pair;
    logic              two_reads;
    logic              pop;

    ght_refine_queue #(.WIDTH(27)) points (
        .clk, .rst, .clear,
        .push      (ranked_push),
        .push_data ({ranked_angle, ranked_field1, ranked_field2, ranked_delta1, ranked_delta2,
                     ranked_pair, ranked_two_reads}),
        .pop       (pop),
        .head      (head),
        .empty     (empty)
    );

    assign {angle, field1, field2, delta1, delta2, pair, two_reads} = head;

    // S1: the candidates' angles and the point they belong to
    logic              second_word;
    logic              s1_valid;
    logic [8:0]        s1_found_a;
    logic [8:0]        s1_found_b;
    logic [8:0]        s1_angle;
    logic signed [5:0] s1_delta1;
    logic signed [5:0] s1_delta2;
    logic              s1_pair;
    logic              s1_final;
    logic              s1_second;
    logic [1:0]        field_a;

    assign pop     = word_valid && (!two_reads || second_word);
    assign field_a = two_reads && second_word ? field2 : field1;

    always_ff @(posedge clk) begin
        s1_valid <= word_valid && !rst && !clear;
        if (word_valid) begin
            s1_found_a  <= word[9 * field_a +: 9];
            s1_found_b  <= word[9 * field2 +: 9];
            s1_angle    <= angle;
            s1_delta1   <= delta1;
            s1_delta2   <= delta2;
            s1_pair     <= pair && !two_reads;
            s1_final    <= !two_reads || second_word;
            s1_second   <= two_reads && second_word;
            second_word <= two_reads && !second_word;
        end
        if (rst || clear) second_word <= 1'b0;
    end

    // S2: differences mod 480
    function automatic logic [8:0] wrapped(input logic [8:0] found, input logic [8:0] predicted);
        logic signed [10:0] difference;
        difference = 11'(found) - 11'(predicted);
        if (difference < 0)
            return 9'(difference + 11'sd480);
        else if (difference >= 11'sd480)
            return 9'(difference - 11'sd480);
        else
            return 9'(difference);
    endfunction

    logic              s2_valid;
    logic [8:0]        s2_wrapped_a;
    logic [8:0]        s2_wrapped_b;
    logic signed [5:0] s2_delta1;
    logic signed [5:0] s2_delta2;
    logic              s2_pair;
    logic              s2_final;
    logic              s2_second;

    always_ff @(posedge clk) begin
        s2_valid     <= s1_valid && !rst && !clear;
        s2_wrapped_a <= wrapped(s1_found_a, s1_angle);
        s2_wrapped_b <= wrapped(s1_found_b, s1_angle);
        s2_delta1    <= s1_delta1;
        s2_delta2    <= s1_delta2;
        s2_pair      <= s1_pair;
        s2_final     <= s1_final;
        s2_second    <= s1_second;
    end

    // S3: circular distance within the tolerance
    logic              s3_valid;
    logic              s3_accepted_a;
    logic              s3_accepted_b;
    logic signed [5:0] s3_delta1;
    logic signed [5:0] s3_delta2;
    logic              s3_final;
    logic              s3_second;

    always_ff @(posedge clk) begin
        s3_valid      <= s2_valid && !rst && !clear;
        s3_accepted_a <= s2_wrapped_a <= 9'(tolerance) || s2_wrapped_a >= tolerance_wrap;
        s3_accepted_b <= s2_pair && (s2_wrapped_b <= 9'(tolerance) || s2_wrapped_b >= tolerance_wrap);
        s3_delta1     <= s2_delta1;
        s3_delta2     <= s2_delta2;
        s3_final      <= s2_final;
        s3_second     <= s2_second;
    end

    // S4: verdict, the first accepted candidate in rank order
    logic first_accepted;

    always_ff @(posedge clk) begin
        if (s3_valid && !s3_final)
            first_accepted <= s3_accepted_a;

        verdict_valid <= s3_valid && s3_final && !rst && !clear;
        if (s3_second) begin
            verdict_match <= first_accepted || s3_accepted_a;
            verdict_delta <= first_accepted ? s3_delta1 : s3_delta2;
        end else begin
            verdict_match <= s3_accepted_a || s3_accepted_b;
            verdict_delta <= s3_accepted_a ? s3_delta1 : s3_delta2;
        end
    end

    logic unused;
    assign unused = empty;

endmodule

`default_nettype wire
