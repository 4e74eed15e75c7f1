// Local refinement of the four peaks of a frame
//
// Each valid peak starts at its cell centre and goes through four iterations of
// prediction, axis search, angle check and least-squares solve, then a report.
// Points stream through the pipeline with up to sixteen in flight, so the SRAM
// port stays at its rate limit. Two peaks are in flight at once: the point stage
// passes one peak's points while the solve stage solves, rotates, starts or
// reports the other, and they swap at the end of a pass, which hides the solve.
`default_nettype none

module ght_refine #(
    parameter COS_FILE = "rtl/vote/ght_cos_table.hex"
) (
    input  wire logic             clk,
    input  wire logic             rst,

    // Table broadcast
    input  wire logic             tbl_we,
    input  wire logic [8:0]       tbl_addr,
    input  wire logic [35:0]      tbl_data,
    input  wire logic             tbl_parity,
    input  wire logic             tbl_done,
    input  wire logic [8:0]       tbl_count,

    // Frame
    input  wire logic             start,
    input  wire logic             parity,
    input  wire logic [9:0]       frame_width,
    input  wire logic [8:0]       frame_height,
    input  wire logic [15:0]      detect_threshold,
    input  wire logic [3:0]       peak_valid,
    input  wire logic [3:0][1:0]  peak_scale,
    input  wire logic [3:0][4:0]  peak_rb,
    input  wire logic [3:0][5:0]  peak_yc,
    input  wire logic [3:0][5:0]  peak_xc,

    output logic                  busy,
    output logic                  done,
    output logic                  timed_out,
    output logic [3:0]            pose_found,
    output logic [3:0][31:0]      pose_x,
    output logic [3:0][31:0]      pose_y,
    output logic [3:0][15:0]      pose_rotation,
    output logic [3:0][15:0]      pose_scale,
    output logic [3:0][15:0]      pose_score,

    // SRAM client port
    output logic                  req_valid,
    input  wire logic             req_ready,
    output logic                  req_write,
    output logic [18:0]           req_addr,
    output logic [35:0]           req_wdata,
    input  wire logic             rsp_valid,
    input  wire logic [35:0]      rsp_data
);

    localparam int MIN_MATCHES = 8;
    localparam int IN_FLIGHT = 16;
    localparam logic [15:0] SCALE_LOW  = 16'd13926;
    localparam logic [15:0] SCALE_HIGH = 16'd18842;

    // x >= c for a constant c, as gates rather than a carry chain
    function automatic logic at_least(input logic [15:0] x, input logic [15:0] c);
        logic above;
        logic equal;
        above = 1'b0;
        equal = 1'b1;
        for (int i = 15; i >= 0; i--) begin
            above = above || equal && x[i] && !c[i];
            equal = equal && x[i] == c[i];
        end
        return above || equal;
    endfunction

    // Table copies, one per buffer parity
    logic [35:0] table_memory [1024];
    logic [35:0] table_word;
    logic [8:0]  table_index;
    logic [8:0]  table_count [2];
    logic        parity_held;

    always_ff @(posedge clk) begin
        if (tbl_we) table_memory[{tbl_parity, tbl_addr}] <= tbl_data;
        table_word <= table_memory[{parity_held, table_index}];
    end

    always_ff @(posedge clk) begin
        if (tbl_done) table_count[tbl_parity] <= tbl_count;
        if (rst) begin
            table_count[0] <= '0;
            table_count[1] <= '0;
        end
    end

    // Frame taken at start
    logic             running;
    logic [9:0]       width;
    logic [8:0]       height;
    logic [15:0]      threshold;
    logic [3:0]       peaks_valid;
    logic [3:0][1:0]  peaks_scale;
    logic [3:0][4:0]  peaks_rb;
    logic [3:0][5:0]  peaks_yc;
    logic [3:0][5:0]  peaks_xc;

    always_ff @(posedge clk)
        if (start && !running) begin
            parity_held <= parity;
            width       <= frame_width;
            height      <= frame_height;
            threshold   <= detect_threshold;
            peaks_valid <= peak_valid;
            peaks_scale <= peak_scale;
            peaks_rb    <= peak_rb;
            peaks_yc    <= peak_yc;
            peaks_xc    <= peak_xc;
        end

    // Stages
    typedef enum logic [1:0] {
        P_EMPTY,
        P_START,
        P_POINTS,
        P_DONE
    } point_state_t;

    typedef enum logic [3:0] {
        S_EMPTY,
        S_INIT_WAIT,
        S_INIT,
        S_SOLVE_START,
        S_SOLVE,
        S_ROTATE_START,
        S_ROTATE,
        S_READY,
        S_REPORT_START,
        S_REPORT_ROTATION,
        S_REPORT_WAIT,
        S_REPORT_SCALE
    } solve_state_t;

    point_state_t p_state;
    solve_state_t s_state;
    logic [2:0]   next_peak;

    // Point stage: pose, rotation code and iteration of its peak
    logic [17:0]        tx, ty;
    logic signed [15:0] a, b;
    logic [8:0]         theta;
    logic [1:0]         p_iteration;
    logic [1:0]         p_peak;

    // Solve stage: pose, the next iteration (4 once the last is done), the score
    // and the sums of its last pass
    logic [17:0]        q_tx, q_ty;
    logic signed [15:0] q_a, q_b;
    logic [8:0]         q_theta;
    logic [2:0]         s_next;
    logic [1:0]         s_peak;
    logic [8:0]         q_score;
    logic signed [33:0] q_normal [10];
    logic signed [33:0] q_right [4];
    logic [15:0]        rotation;

    // Settings of the point stage's iteration
    logic [4:0] window;
    logic [4:0] tolerance;
    logic [8:0] tolerance_wrap;

    always_comb begin
        case (p_iteration)
            2'd0:    {window, tolerance, tolerance_wrap} = {5'd24, 5'd16, 9'd464};
            2'd1:    {window, tolerance, tolerance_wrap} = {5'd8, 5'd10, 9'd470};
            2'd2:    {window, tolerance, tolerance_wrap} = {5'd4, 5'd10, 9'd470};
            default: {window, tolerance, tolerance_wrap} = {5'd1, 5'd12, 9'd468};
        endcase
    end

    // Cell centre of the next peak
    logic [1:0] entering;
    logic [9:0] cell_x;
    logic [9:0] cell_y;

    assign entering = next_peak[1:0];
    assign cell_x   = 10'({peaks_xc[entering], 3'd0}) + 10'({peaks_xc[entering], 1'd0}) + 10'd5;
    assign cell_y   = 10'({peaks_yc[entering], 3'd0}) + 10'({peaks_yc[entering], 1'd0}) + 10'd5;

    // Pulses into the units
    logic init_start;
    logic cordic_start;
    logic run;
    logic clear;
    logic abort;
    logic solve_start;
    logic report_start;
    logic cordic_done;
    logic port_timed_out;
    logic predict_free;

    // Start and report use the prediction's ROM and multipliers between passes
    assign predict_free = p_state == P_EMPTY || p_state == P_DONE;
    assign init_start   = s_state == S_INIT_WAIT && predict_free;
    assign cordic_start = s_state == S_ROTATE_START || s_state == S_REPORT_START;
    assign run          = p_state == P_START;
    assign abort        = p_state == P_POINTS && port_timed_out;
    assign clear        = run || abort;
    assign solve_start  = s_state == S_SOLVE_START;
    assign report_start = s_state == S_REPORT_WAIT && predict_free;

    // CORDIC
    logic signed [19:0] cordic_x;
    logic signed [17:0] cordic_z;
    logic [8:0]         cordic_angle;

    ght_refine_cordic cordic (
        .clk, .rst,
        .start (cordic_start),
        .in_x  (q_a),
        .in_y  (q_b),
        .done  (cordic_done),
        .x     (cordic_x),
        .z     (cordic_z),
        .angle (cordic_angle)
    );

    // Prediction
    logic               room;
    logic               started;
    logic               skipped;
    logic               finished;
    logic               init_done;
    logic signed [15:0] init_a, init_b;
    logic               report_done;
    logic [15:0]        report_scale;

    logic               point_push;
    logic [18:0]        point_address;
    logic [1:0]         point_words;
    logic [5:0]         point_shift;
    logic [4:0]         point_right_reach;
    logic signed [5:0]  point_left_reach;
    logic               point_right_first;
    logic [9:0]         point_centre;
    logic               point_centre_minus;
    logic               point_horizontal;
    logic [9:0]         point_other;
    logic [8:0]         point_angle;
    logic signed [15:0] point_nx, point_ny;
    logic signed [11:0] point_h2, point_h3;
    logic signed [7:0]  point_fx, point_fy;

    ght_refine_predict #(.COS_FILE(COS_FILE)) predict (
        .clk, .rst,
        .run,
        .stop           (abort),
        .count          (table_count[parity_held]),
        .room,
        .started,
        .skipped,
        .finished,
        .tx, .ty, .a, .b, .theta, .window,
        .frame_width    (width),
        .frame_height   (height),
        .parity         (parity_held),
        .table_index,
        .table_word,
        .init_start,
        .init_scale     (peaks_scale[s_peak]),
        .init_rb        (peaks_rb[s_peak]),
        .init_done,
        .init_a,
        .init_b,
        .report_start,
        .report_x       (cordic_x[17:0]),
        .report_done,
        .report_scale,
        .point_push,
        .bitmap_address (point_address),
        .bitmap_words   (point_words),
        .shift          (point_shift),
        .right_reach    (point_right_reach),
        .left_reach     (point_left_reach),
        .right_first    (point_right_first),
        .centre         (point_centre),
        .centre_minus   (point_centre_minus),
        .horizontal     (point_horizontal),
        .other          (point_other),
        .angle          (point_angle),
        .nx             (point_nx),
        .ny             (point_ny),
        .h2             (point_h2),
        .h3             (point_h3),
        .fx             (point_fx),
        .fy             (point_fy)
    );

    // Search
    logic              map_valid;
    logic              map_last;
    logic              edge_valid;
    logic [35:0]       port_data;
    logic              ranked;
    logic [1:0]        candidates;
    logic              ranked_horizontal;
    logic [9:0]        ranked_other;
    logic [9:0]        position1, position2;
    logic signed [5:0] delta1, delta2;
    logic              same_word;
    logic [8:0]        ranked_angle;
    logic              checked;

    ght_refine_search search (
        .clk, .rst, .clear,
        .point_push,
        .point_shift,
        .point_right_reach,
        .point_left_reach,
        .point_right_first,
        .point_centre,
        .point_centre_minus,
        .point_horizontal,
        .point_other,
        .point_angle,
        .word_valid   (map_valid),
        .word_last    (map_last),
        .word         (port_data),
        .ranked,
        .candidates,
        .horizontal   (ranked_horizontal),
        .other        (ranked_other),
        .position1,
        .position2,
        .delta1,
        .delta2,
        .angle        (ranked_angle)
    );

    // Edge-map words hold four pixels of a line
    assign same_word = ranked_horizontal && position1[9:2] == position2[9:2];
    assign checked   = ranked && candidates != 2'd0;

    // Reads
    ght_refine_port port (
        .clk, .rst, .clear, .abort,
        .forget            (start && !running),
        .parity            (parity_held),
        .point_push,
        .point_address,
        .point_words,
        .ranked_push       (checked),
        .ranked_horizontal,
        .ranked_other,
        .ranked_position1  (position1),
        .ranked_position2  (position2),
        .ranked_two_reads  (candidates == 2'd2 && !same_word),
        .req_valid, .req_ready, .req_write, .req_addr, .req_wdata,
        .rsp_valid, .rsp_data,
        .map_valid,
        .map_last,
        .edge_valid,
        .data              (port_data),
        .timed_out         (port_timed_out)
    );

    // Check
    logic              verdict_valid;
    logic              verdict_match;
    logic signed [5:0] verdict_delta;

    ght_refine_check check (
        .clk, .rst, .clear,
        .tolerance,
        .tolerance_wrap,
        .ranked_push      (checked),
        .ranked_angle,
        .ranked_field1    (ranked_horizontal ? position1[1:0] : ranked_other[1:0]),
        .ranked_field2    (ranked_horizontal ? position2[1:0] : ranked_other[1:0]),
        .ranked_delta1    (delta1),
        .ranked_delta2    (delta2),
        .ranked_pair      (candidates == 2'd2 && same_word),
        .ranked_two_reads (candidates == 2'd2 && !same_word),
        .word_valid       (edge_valid),
        .word             (port_data),
        .verdict_valid,
        .verdict_match,
        .verdict_delta
    );

    // Normal equations
    logic                     retired;
    logic                     accumulate_idle;
    logic [8:0]               match_count;
    logic signed [33:0]       normal_sum [10];
    logic signed [33:0]       right_sum [4];

    ght_refine_accumulate accumulate (
        .clk, .rst, .clear,
        .point_push,
        .point_nx,
        .point_ny,
        .point_h2,
        .point_h3,
        .point_fx,
        .point_fy,
        .point_horizontal,
        .ranked_push       (ranked),
        .ranked_candidates (candidates != 2'd0),
        .verdict_valid,
        .verdict_match,
        .verdict_delta,
        .retired,
        .idle              (accumulate_idle),
        .match_count,
        .normal            (normal_sum),
        .right             (right_sum)
    );

    // Points in flight, from entry to retirement
    logic [4:0] in_flight;

    assign room = in_flight < 5'(IN_FLIGHT);

    always_ff @(posedge clk) begin
        in_flight <= in_flight + 5'(started) - 5'(skipped) - 5'(retired);
        if (rst || clear) in_flight <= '0;
    end

    // Solver
    logic signed [63:0] normal [10];
    logic signed [63:0] right [4];
    logic               solve_busy;
    logic               solve_done;
    logic               updated;
    logic signed [31:0] tx_out, ty_out;
    logic signed [15:0] a_out, b_out;

    for (genvar i = 0; i < 10; i++) begin : normals
        assign normal[i] = 64'(q_normal[i]);
    end
    for (genvar i = 0; i < 4; i++) begin : rights
        assign right[i] = 64'(q_right[i]);
    end

    ght_refine_solve solver (
        .clk, .rst,
        .start        (solve_start),
        .normal,
        .right,
        .tx           (32'(q_tx)),
        .ty           (32'(q_ty)),
        .a            (q_a),
        .b            (q_b),
        .frame_width  (width),
        .frame_height (height),
        .busy         (solve_busy),
        .done         (solve_done),
        .updated,
        .tx_out, .ty_out, .a_out, .b_out
    );

    // Sequence
    logic points_done;
    logic swap;
    logic give;
    logic take;
    logic enter;
    logic finish;
    logic timed_out_now;
    logic [1:0] completed;

    assign points_done   = finished && in_flight == '0 && accumulate_idle;
    assign timed_out_now = abort;

    // A finished pass goes to the solve stage, in exchange for a peak that is
    // ready for its next pass or into an empty stage when no new peak waits.
    // A new peak enters the empty solve stage first, so the point stage soon
    // has a second peak to work on.
    assign swap   = p_state == P_DONE && s_state == S_READY;
    assign give   = p_state == P_EMPTY && s_state == S_READY;
    assign take   = p_state == P_DONE && s_state == S_EMPTY && next_peak[2];
    assign enter  = s_state == S_EMPTY && !next_peak[2] && peaks_valid[entering];
    assign finish = running && p_state == P_EMPTY && s_state == S_EMPTY && next_peak[2];
    assign completed = p_iteration;

    always_ff @(posedge clk) begin
        done <= 1'b0;

        // Point stage
        case (p_state)
            P_START:  p_state <= P_POINTS;
            P_POINTS: if (points_done) p_state <= P_DONE;
            default:  ;
        endcase

        if (swap || give) begin
            tx          <= q_tx;
            ty          <= q_ty;
            a           <= q_a;
            b           <= q_b;
            theta       <= q_theta;
            p_iteration <= s_next[1:0];
            p_peak      <= s_peak;
            p_state     <= P_START;
        end else if (take) begin
            p_state <= P_EMPTY;
        end

        // Solve stage
        case (s_state)
            S_EMPTY:
                if (!next_peak[2] && !peaks_valid[entering])
                    next_peak <= next_peak + 1'b1;
                else if (enter) begin
                    next_peak <= next_peak + 1'b1;
                    s_peak    <= entering;
                    s_next    <= '0;
                    q_tx      <= {cell_x, 8'd0};
                    q_ty      <= {cell_y, 8'd0};
                    s_state   <= S_INIT_WAIT;
                end

            S_INIT_WAIT:
                if (predict_free) s_state <= S_INIT;

            S_INIT:
                if (init_done) begin
                    q_a     <= init_a;
                    q_b     <= init_b;
                    s_state <= S_ROTATE_START;
                end

            S_SOLVE_START:
                s_state <= S_SOLVE;

            S_SOLVE:
                if (solve_done) begin
                    if (updated) begin
                        q_tx <= tx_out[17:0];
                        q_ty <= ty_out[17:0];
                        q_a  <= a_out;
                        q_b  <= b_out;
                    end
                    s_state <= s_next[2] ? S_REPORT_START : S_ROTATE_START;
                end

            S_ROTATE_START:
                s_state <= S_ROTATE;

            S_ROTATE:
                if (cordic_done) begin
                    q_theta <= cordic_angle;
                    s_state <= S_READY;
                end

            S_READY:
                if (give) s_state <= S_EMPTY;

            S_REPORT_START:
                s_state <= S_REPORT_ROTATION;

            S_REPORT_ROTATION:
                if (cordic_done) s_state <= S_REPORT_WAIT;

            S_REPORT_WAIT:
                if (predict_free) s_state <= S_REPORT_SCALE;

            default:
                if (report_done) s_state <= S_EMPTY;
        endcase

        // The finished pass and its sums move into the solve stage
        if (swap || take) begin
            q_tx    <= tx;
            q_ty    <= ty;
            q_a     <= a;
            q_b     <= b;
            s_peak  <= p_peak;
            s_next  <= 3'(completed) + 3'd1;
            q_score <= match_count;
            for (int i = 0; i < 10; i++) q_normal[i] <= normal_sum[i];
            for (int i = 0; i < 4; i++)  q_right[i]  <= right_sum[i];
            if (match_count >= 9'(MIN_MATCHES))
                s_state <= S_SOLVE_START;
            else
                s_state <= completed == 2'd3 ? S_REPORT_START : S_ROTATE_START;
        end

        // Frame
        if (start && !running) begin
            running   <= 1'b1;
            busy      <= 1'b1;
            timed_out <= 1'b0;
            next_peak <= '0;
            p_state   <= P_EMPTY;
            s_state   <= S_EMPTY;
        end
        // A time-out leaves no peak to enter
        if (finish || timed_out_now) begin
            running   <= 1'b0;
            busy      <= 1'b0;
            done      <= 1'b1;
            timed_out <= timed_out_now;
            next_peak <= 3'd4;
            p_state   <= P_EMPTY;
            s_state   <= S_EMPTY;
        end

        if (rst) begin
            running   <= 1'b0;
            busy      <= 1'b0;
            done      <= 1'b0;
            timed_out <= 1'b0;
            next_peak <= 3'd4;
            p_state   <= P_EMPTY;
            s_state   <= S_EMPTY;
        end
    end

    // Poses, cleared at start and after a time-out
    logic [3:0][17:0] pose_tx;
    logic [3:0][17:0] pose_ty;
    logic [3:0][15:0] pose_turn;
    logic [3:0][15:0] pose_size;
    logic [3:0][8:0]  pose_matches;
    logic [3:0]       pose_hit;

    always_ff @(posedge clk)
        for (int n = 0; n < 4; n++) begin
            if (start && !running || timed_out_now) begin
                pose_hit[n]     <= 1'b0;
                pose_tx[n]      <= '0;
                pose_ty[n]      <= '0;
                pose_turn[n]    <= '0;
                pose_size[n]    <= '0;
                pose_matches[n] <= '0;
            end else if (s_state == S_REPORT_SCALE && report_done && s_peak == 2'(n)) begin
                pose_hit[n]     <= {7'd0, q_score} >= threshold
                                   && at_least(report_scale, SCALE_LOW) && !at_least(report_scale, SCALE_HIGH + 16'd1);
                pose_tx[n]      <= q_tx;
                pose_ty[n]      <= q_ty;
                pose_turn[n]    <= rotation;
                pose_size[n]    <= report_scale;
                pose_matches[n] <= q_score;
            end
        end

    for (genvar n = 0; n < 4; n++) begin : poses
        assign pose_found[n]    = pose_hit[n];
        assign pose_x[n]        = 32'(pose_tx[n]);
        assign pose_y[n]        = 32'(pose_ty[n]);
        assign pose_rotation[n] = pose_turn[n];
        assign pose_scale[n]    = pose_size[n];
        assign pose_score[n]    = 16'(pose_matches[n]);
    end

    // Reported rotation, ((z + 1) >>> 1) mod 61440 in 1/128 code, where the
    // CORDIC's z carries an extra 128
    logic signed [17:0] half_turn;

    assign half_turn = (cordic_z - 18'sd127) >>> 1;

    always_ff @(posedge clk)
        if (s_state == S_REPORT_ROTATION && cordic_done)
            rotation <= half_turn < 0 ? 16'(half_turn + 18'sd61440) : 16'(half_turn);

    logic unused;
    assign unused = ^{solve_busy, cordic_x[19:18], tx_out[31:18], ty_out[31:18]};

endmodule

`default_nettype wire
