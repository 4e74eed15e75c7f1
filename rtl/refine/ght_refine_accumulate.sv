// Normal equations of the matched points
//
// Points leave in table order, and a match adds its row in eight clocks: the
// residual r first, then the ten products of h h^T and the four of h r on two
// multipliers. Each multiplier feeds a ring of seven sums that turns by one at
// every add, so the sums are back in their places after a row and need no
// multiplexer.
`default_nettype none

module ght_refine_accumulate (
    input  wire logic               clk,
    input  wire logic               rst,
    input  wire logic               clear,

    // Row terms of predicted points
    input  wire logic               point_push,
    input  wire logic signed [15:0] point_nx,
    input  wire logic signed [15:0] point_ny,
    input  wire logic signed [11:0] point_h2,
    input  wire logic signed [11:0] point_h3,
    input  wire logic signed [7:0]  point_fx,
    input  wire logic signed [7:0]  point_fy,
    input  wire logic               point_horizontal,

    // Ranked points, and verdicts of those with candidates, both in order
    input  wire logic               ranked_push,
    input  wire logic               ranked_candidates,
    input  wire logic               verdict_valid,
    input  wire logic               verdict_match,
    input  wire logic signed [5:0]  verdict_delta,

    output logic                    retired,
    output logic                    idle,
    output logic [8:0]              match_count,
    output logic signed [33:0]      normal [10],
    output logic signed [33:0]      right [4]
);

    // Queues
    logic [72:0]       terms;
    logic              terms_empty;
    logic              rank_head;
    logic              ranks_empty;
    logic [6:0]        verdict_head;
    logic              verdicts_empty;
    logic              ready;
    logic              leave;
    logic              with_verdict;
    logic              start;
    logic              running;
    logic [2:0]        step;

    ght_refine_queue #(.WIDTH(73)) term_queue (
        .clk, .rst, .clear,
        .push      (point_push),
        .push_data ({point_nx, point_ny, point_h2, point_h3, point_fx, point_fy, point_horizontal}),
        .pop       (leave),
        .head      (terms),
        .empty     (terms_empty)
    );

    ght_refine_queue #(.WIDTH(1)) rank_queue (
        .clk, .rst, .clear,
        .push      (ranked_push),
        .push_data (ranked_candidates),
        .pop       (leave),
        .head      (rank_head),
        .empty     (ranks_empty)
    );

    ght_refine_queue #(.WIDTH(7)) verdict_queue (
        .clk, .rst, .clear,
        .push      (verdict_valid),
        .push_data ({verdict_match, verdict_delta}),
        .pop       (leave && with_verdict),
        .head      (verdict_head),
        .empty     (verdicts_empty)
    );

    // A match waits for the previous row's last operands
    assign with_verdict = rank_head;
    assign ready = !ranks_empty && (!with_verdict || !verdicts_empty);
    assign start = ready && with_verdict && verdict_head[6];
    assign leave = ready && (!start || !running || step == 3'd7);
    assign retired = leave;

    // Row context
    logic signed [15:0] nx, ny;
    logic signed [11:0] h2, h3;
    logic signed [7:0]  fx, fy;
    logic               horizontal;
    logic signed [5:0]  delta;
    logic signed [9:0]  hx, hy;

    always_ff @(posedge clk)
        if (leave && start)
            {nx, ny, h2, h3, fx, fy, horizontal} <= terms;

    always_ff @(posedge clk)
        if (leave && start)
            delta <= verdict_head[5:0];

    assign hx = 10'((nx + 16'sd32) >>> 6);
    assign hy = 10'((ny + 16'sd32) >>> 6);

    // Distances along and across the search axis, 1/256 px
    logic signed [13:0] along;
    logic signed [8:0]  across;

    assign along  = 14'({delta, 8'd0}) - 14'(horizontal ? fx : fy);
    assign across = -9'(horizontal ? fy : fx);

    // Sequence
    always_ff @(posedge clk) begin
        if (leave && start) begin
            running <= 1'b1;
            step    <= '0;
        end else if (running) begin
            step <= step + 1'b1;
            if (step == 3'd7) running <= 1'b0;
        end
        if (rst || clear) begin
            running <= 1'b0;
            step    <= '0;
        end
    end

    // Operands: the residual at step 0, then the sums in ring order
    logic signed [16:0] a0, b0, a1, b1;
    logic signed [33:0] raw0, raw1;
    logic signed [33:0] product0, product1;
    logic signed [15:0] residual;

    always_ff @(posedge clk) begin
        case (step)
            3'd0: begin
                a0 <= 17'(horizontal ? nx : ny);
                b0 <= 17'(along);
                a1 <= 17'(horizontal ? ny : nx);
                b1 <= 17'(across);
            end
            3'd1: {a0, b0, a1, b1} <= {17'(hx), 17'(hx), 17'(h2), 17'(h2)};
            3'd2: {a0, b0, a1, b1} <= {17'(hx), 17'(hy), 17'(h2), 17'(h3)};
            3'd3: {a0, b0, a1, b1} <= {17'(hx), 17'(h2), 17'(h3), 17'(h3)};
            3'd4: {a0, b0, a1, b1} <= {17'(hx), 17'(h3), 17'(residual), 17'(hx)};
            3'd5: {a0, b0, a1, b1} <= {17'(hy), 17'(hy), 17'(residual), 17'(hy)};
            3'd6: {a0, b0, a1, b1} <= {17'(hy), 17'(h2), 17'(residual), 17'(h2)};
            default: {a0, b0, a1, b1} <= {17'(hy), 17'(h3), 17'(residual), 17'(h3)};
        endcase

        // A register on each side of the multipliers, because they sit in a
        // multiplier row away from the rest of the unit. The residual of step 0
        // is still there for step 4, with no clock to spare.
        raw0     <= a0 * b0;
        raw1     <= a1 * b1;
        product0 <= raw0;
        product1 <= raw1;
    end

    // Product timing: operands a clock after the step, products three
    logic [2:0] residual_due;
    logic [2:0] add_due;
    logic       residual_now;
    logic       add_now;

    assign residual_now = residual_due[2];
    assign add_now      = add_due[2];

    always_ff @(posedge clk) begin
        residual_due <= {residual_due[1:0], running && step == 3'd0};
        add_due      <= {add_due[1:0], running && step != 3'd0};
        if (rst || clear) begin
            residual_due <= '0;
            add_due      <= '0;
        end
    end

    // (p + 8192) >>> 14 as ((p >>> 13) + 1) >>> 1, one wide adder less
    logic signed [30:0] residual_sum;
    logic signed [17:0] residual_half;

    assign residual_sum  = 31'(product0) + 31'(product1);
    assign residual_half = 18'(residual_sum >>> 13) + 18'sd1;

    always_ff @(posedge clk)
        if (residual_now)
            residual <= 16'(residual_half >>> 1);

    // Rings: h h^T upper triangle by the first multiplier, the rest by the second
    logic signed [33:0] ring0 [7];
    logic signed [33:0] ring1 [7];

    always_ff @(posedge clk) begin
        if (clear) begin
            for (int i = 0; i < 7; i++) begin
                ring0[i] <= '0;
                ring1[i] <= '0;
            end
        end else if (add_now) begin
            for (int i = 0; i < 6; i++) begin
                ring0[i] <= ring0[i + 1];
                ring1[i] <= ring1[i + 1];
            end
            ring0[6] <= ring0[0] + 34'(product0);
            ring1[6] <= ring1[0] + 34'(product1);
        end
    end

    for (genvar i = 0; i < 7; i++) begin : sums
        assign normal[i] = ring0[i];
    end
    assign normal[7] = ring1[0];
    assign normal[8] = ring1[1];
    assign normal[9] = ring1[2];
    for (genvar i = 0; i < 4; i++) begin : rights
        assign right[i] = ring1[3 + i];
    end

    // The count is a clock late, because its register sits by its reader across the
    // device. The row that follows runs eight clocks, so idle still covers it.
    logic counted;

    always_ff @(posedge clk) begin
        counted <= leave && start && !rst && !clear;
        if (counted)      match_count <= match_count + 1'b1;
        if (rst || clear) match_count <= '0;
    end

    assign idle = !running && residual_due == '0 && add_due == '0;

    logic unused;
    assign unused = ^{terms_empty};

endmodule

`default_nettype wire
