// Prediction of every table point under the current pose
//
// A point enters every fourth clock at most and leaves 12 clocks later with its
// predicted place, its search window and the terms of its normal-equation row.
// Two multipliers and the dual-port ROM serve all points, the start pose of a
// peak and the report scale, each step at a fixed offset that is in its label.
`default_nettype none

module ght_refine_predict #(
    parameter COS_FILE = "rtl/vote/ght_cos_table.hex"
) (
    input  wire logic               clk,
    input  wire logic               rst,

    // Point stream
    input  wire logic               run,
    input  wire logic               stop,
    input  wire logic [8:0]         count,
    input  wire logic               room,
    output logic                    started,
    output logic                    skipped,
    output logic                    finished,

    // Pose and frame of the iteration
    input  wire logic [17:0]        tx,
    input  wire logic [17:0]        ty,
    input  wire logic signed [15:0] a,
    input  wire logic signed [15:0] b,
    input  wire logic [8:0]         theta,
    input  wire logic [4:0]         window,
    input  wire logic [9:0]         frame_width,
    input  wire logic [8:0]         frame_height,
    input  wire logic               parity,

    // Table copy, read a clock after the index
    output logic [8:0]              table_index,
    input  wire logic [35:0]        table_word,

    // Start pose of a peak: (K COS[20 rb + 10] + 8192) >>> 14 and the same for sin
    input  wire logic               init_start,
    input  wire logic [1:0]         init_scale,
    input  wire logic [4:0]         init_rb,
    output logic                    init_done,
    output logic signed [15:0]      init_a,
    output logic signed [15:0]      init_b,

    // Report scale: (x 159188 + 2^19) >> 20 for x below 2^18
    input  wire logic               report_start,
    input  wire logic [17:0]        report_x,
    output logic                    report_done,
    output logic [15:0]             report_scale,

    // Predicted point, one clock
    output logic                    point_push,
    output logic [18:0]             bitmap_address,
    output logic [1:0]              bitmap_words,
    output logic [5:0]              shift,
    output logic [4:0]              right_reach,
    output logic signed [5:0]       left_reach,
    output logic                    right_first,
    output logic [9:0]              centre,
    output logic                    centre_minus,
    output logic                    horizontal,
    output logic [9:0]              other,
    output logic [8:0]              angle,
    output logic signed [15:0]      nx,
    output logic signed [15:0]      ny,
    output logic signed [11:0]      h2,
    output logic signed [11:0]      h3,
    output logic signed [7:0]       fx,
    output logic signed [7:0]       fy
);

    localparam int LAST = 12;
    localparam logic [18:0] ROW_MAP_0 = 19'h5A000;
    localparam logic [18:0] ROW_MAP_1 = 19'h5E800;
    localparam logic [18:0] COLUMN_OFFSET = 19'h021C0;

    // Schedule: one bit per offset for points, init and report
    logic [LAST:0] point_at;
    logic [4:0]    init_at;
    logic [5:0]    report_at;
    logic [LAST:1] point_history;
    logic [4:1]    init_history;
    logic [5:1]    report_history;
    logic [8:0]    index;
    logic          streaming;
    logic          enter;

    // Points enter four clocks apart or a multiple of that, so a step that
    // shares a unit with another step at an offset of 4k plus 1 to 3 never meets
    // it (the ROM serves offsets 3 and 10).
    logic [1:0] phase;

    assign enter = streaming && room && phase == 2'd0
                   && init_at[3:1] == '0 && report_at[3:1] == '0;
    assign table_index = index;
    assign started = enter;
    assign point_at  = {point_history, enter};
    assign init_at   = {init_history, init_start};
    assign report_at = {report_history, report_start};

    always_ff @(posedge clk) begin
        point_history  <= point_at[LAST-1:0];
        phase          <= phase + 1'b1;
        init_history   <= init_at[3:0];
        report_history <= report_at[4:0];

        if (run) begin
            streaming <= count != '0;
            index     <= '0;
        end else if (enter) begin
            index     <= index + 1'b1;
            streaming <= index + 1'b1 != count;
        end
        if (stop) begin
            point_history <= '0;
            streaming     <= 1'b0;
        end

        if (rst) begin
            point_history  <= '0;
            init_history   <= '0;
            report_history <= '0;
            streaming      <= 1'b0;
            index          <= '0;
            phase          <= '0;
        end
    end

    assign finished = !run && !streaming && point_history == '0;

    // Window ends, from t10
    logic signed [10:0] low, high;

    // t1: table word
    logic [35:0]        word;
    logic [8:0]         point_angle;
    logic signed [11:0] dx;
    logic signed [11:0] dy;

    always_ff @(posedge clk)
        if (point_at[1]) word <= table_word;

    assign point_angle = word[8:0];
    assign dx = word[20:9];
    assign dy = word[32:21];

    // t2: rotated angle, or the peak's code for init
    logic [9:0] angle_sum;
    logic [10:0] less_one_turn;
    logic [10:0] less_two_turns;
    logic [9:0]  sine_less;
    logic [8:0] rotated;
    logic [8:0] rotated_late;
    logic [8:0] rotated_sine;

    assign angle_sum = 10'(point_angle) + 10'(theta);

    always_ff @(posedge clk) begin
        if (point_at[2])
            rotated <= !less_two_turns[10] ? 9'(less_two_turns)
                     : !less_one_turn[10] ? 9'(less_one_turn) : 9'(angle_sum);
    end

    // Differences whose sign gives the comparison, to spare a comparator each
    assign less_one_turn  = 11'(angle_sum) - 11'd480;
    assign less_two_turns = 11'(angle_sum) - 11'd960;
    assign sine_less      = 10'(rotated) - 10'd120;
    assign rotated_sine   = sine_less[9] ? rotated + 9'd360 : 9'(sine_less);

    // t3: cosine ROM, both ports
    // Above the 480 cosines the ROM holds u div 9 and u mod 9 for the map word of
    // pixel 4u, read at t10 for the window's ends, and the start values
    // (K COS[20 rb + 10] + 8192) >>> 14 of the 72 cells (k, rb). The sine of a
    // start code is the cosine of rb + 18.
    localparam logic [9:0] DIVIDE = 10'd512;
    localparam logic [9:0] START  = 10'd672;

    // COS[20 r + 10] for r = 0 to 5, the rest follows by symmetry
    localparam int ODD_COSINE [6] = '{16244, 15137, 12998, 9974, 6270, 2139};

    function automatic int start_cosine(input int rb);
        if (rb < 6)  return ODD_COSINE[rb];
        if (rb < 12) return -ODD_COSINE[11 - rb];
        if (rb < 18) return -ODD_COSINE[rb - 12];
        return ODD_COSINE[23 - rb];
    endfunction

    function automatic logic [15:0] start_value(input int k, input int rb);
        int scale;
        scale = k == 0 ? 14746 : k == 1 ? 16384 : 18022;
        return 16'((scale * start_cosine(rb) + 8192) >>> 14);
    endfunction

    logic [15:0] rom [1024];
    logic [15:0] rom_a;
    logic [15:0] rom_b;
    logic [9:0]  rom_address_a;
    logic [9:0]  rom_address_b;
    logic [9:0]  start_row;
    logic [4:0]  sine_rb;
    logic signed [15:0] rom_cos;
    logic signed [15:0] rom_sin;

    initial begin
        $readmemh(COS_FILE, rom, 0, 479);
        for (int u = 0; u < 160; u++) rom[32'(DIVIDE) + u] = {7'd0, 5'(u / 9), 4'(u % 9)};
        for (int k = 0; k < 3; k++)
            for (int rb = 0; rb < 24; rb++) rom[32'(START) + 24 * k + rb] = start_value(k, rb);
    end

    assign start_row = START + 10'({init_scale, 4'd0}) + 10'({init_scale, 3'd0});
    assign sine_rb   = init_rb >= 5'd6 ? init_rb - 5'd6 : init_rb + 5'd18;

    always_comb begin
        if (point_at[10]) begin
            rom_address_a = DIVIDE + 10'(low >>> 2);
            rom_address_b = DIVIDE + 10'(high >>> 2);
        end else if (init_at[3]) begin
            rom_address_a = start_row + 10'(init_rb);
            rom_address_b = start_row + 10'(sine_rb);
        end else begin
            rom_address_a = 10'(rotated);
            rom_address_b = 10'(rotated_sine);
        end
    end

    always_ff @(posedge clk)
        if (point_at[3] || init_at[3] || point_at[10]) begin
            rom_a <= rom[rom_address_a];
            rom_b <= rom[rom_address_b];
        end

    assign rom_cos = rom_a;
    assign rom_sin = rom_b;

    // t4: normal
    logic signed [15:0] normal_x;
    logic signed [15:0] normal_y;
    logic signed [9:0]  hx;
    logic signed [9:0]  hy;

    always_ff @(posedge clk)
        if (point_at[4]) begin
            normal_x <= rom_cos;
            normal_y <= rom_sin;
        end

    assign hx = 10'((normal_x + 16'sd32) >>> 6);
    assign hy = 10'((normal_y + 16'sd32) >>> 6);

    // Multiplier operands: B at t3, A at t3 to t6
    logic signed [16:0] operand_a0, operand_a1;
    logic signed [16:0] operand_b0, operand_b1;
    logic signed [33:0] product0, product1;

    always_ff @(posedge clk) begin
        if (point_at[3]) begin
            operand_a0 <= 17'(a);
            operand_a1 <= 17'(b);
            operand_b0 <= 17'(dx);
            operand_b1 <= 17'(dy);
        end else if (report_at[3]) begin
            operand_a0 <= 17'({1'b0, report_x[15:0]});
            operand_b0 <= 17'sd39797;
        end

        if (point_at[4]) begin
            operand_a0 <= 17'(b);
            operand_a1 <= 17'(a);
        end

        if (point_at[5]) begin
            operand_a0 <= 17'(hx);
            operand_a1 <= 17'(hy);
        end

        if (point_at[6]) begin
            operand_a0 <= 17'(hy);
            operand_a1 <= 17'(hx);
        end

        product0 <= operand_a0 * operand_b0;
        product1 <= operand_a1 * operand_b1;
    end

    // t5 to t8: a dx - b dy, b dx + a dy, hx dx + hy dy, hy dx - hx dy
    logic signed [29:0] sum;

    always_ff @(posedge clk)
        if (point_at[5] || point_at[8])
            sum <= 30'(product0) - 30'(product1);
        else
            sum <= 30'(product0) + 30'(product1);

    // t6, t7: predicted place plus half a pixel, px + 128 = tx - ((sum - 65280) >>> 9)
    logic signed [19:0] offset;
    logic signed [19:0] place;
    logic signed [19:0] rounded_x;
    logic signed [19:0] rounded_y;

    assign offset = 20'((sum - 30'sd65280) >>> 9);
    assign place  = (point_at[6] ? 20'(tx) : 20'(ty)) - offset;

    always_ff @(posedge clk) begin
        if (point_at[6]) rounded_x <= place;
        if (point_at[7]) rounded_y <= place;
    end

    // t8, t9: lever arms
    logic signed [11:0] arm;

    // -((s + 512) >>> 10) is (511 - s) >>> 10, and 511 - s is ~s + 512
    assign arm = 12'((~sum + 30'sd512) >>> 10);

    always_ff @(posedge clk) begin
        if (point_at[8]) h2 <= arm;
        if (point_at[9]) h3 <= arm;
    end

    // Report scale
    // The multiplier takes the low 16 bits of x, and the top two come in as
    // multiples of 39797 << 16, so (x 39797 + 2^17) >> 18 is
    // (p >> 16) + 39797 x[17:16] + 2 over four.
    logic [17:0] scale_sum;
    logic [17:0] scale_top;

    always_comb begin
        case (report_x[17:16])
            2'd0:    scale_top = 18'd2;
            2'd1:    scale_top = 18'd39799;
            2'd2:    scale_top = 18'd79596;
            default: scale_top = 18'd119393;
        endcase
    end

    assign scale_sum = 18'(product0[32:16]) + scale_top;

    always_ff @(posedge clk) begin
        init_done   <= init_at[4];
        report_done <= report_at[5];
        if (init_at[4]) begin
            init_a <= rom_a;
            init_b <= rom_b;
        end
        if (report_at[5])
            report_scale <= 16'(scale_sum >> 2);
        if (rst) begin
            init_done   <= 1'b0;
            report_done <= 1'b0;
        end
    end

    // t8: search axis, |nx| >= |ny| exactly when the angle is within 60 codes of 0 or 240
    logic [8:0] half_turn;

    assign half_turn = rotated_late >= 9'd240 ? rotated_late - 9'd240 : rotated_late;

    always_ff @(posedge clk)
        if (point_at[8]) begin
            horizontal <= half_turn <= 9'd60 || half_turn >= 9'd180;
            nx         <= normal_x;
            ny         <= normal_y;
        end

    // t9: pixel, frame check and window along the axis
    logic [11:0]       ix, iy;
    logic signed [7:0] fraction_x, fraction_y;
    logic signed [7:0] fraction;
    logic [9:0]        axis_centre;
    logic [9:0]        limit;
    logic signed [10:0] from;
    logic [10:0]       to;
    logic              in_frame;

    assign ix         = 12'(rounded_x >>> 8);
    assign iy         = 12'(rounded_y >>> 8);
    assign fraction_x = {~rounded_x[7], rounded_x[6:0]};
    assign fraction_y = {~rounded_y[7], rounded_y[6:0]};

    assign axis_centre = horizontal ? ix[9:0] : iy[9:0];
    assign limit       = horizontal ? frame_width - 10'd1 : 10'(frame_height) - 10'd1;
    assign fraction    = horizontal ? fraction_x : fraction_y;
    assign from        = 11'({1'b0, axis_centre}) - 11'(window);
    assign to          = 11'(axis_centre) + 11'(window);

    always_ff @(posedge clk)
        if (point_at[9]) begin
            in_frame     <= !ix[11] && ix[10:0] < 11'(frame_width) && !iy[11] && iy[10:0] < 11'(frame_height);
            fx           <= fraction_x;
            fy           <= fraction_y;
            centre       <= axis_centre;
            other        <= horizontal ? iy[9:0] : ix[9:0];
            low          <= from < 0 ? 11'sd0 : from;
            high         <= to > 11'(limit) ? 11'(limit) : 11'(to);
            // A place exactly between two pixels ranks the lower one first
            centre_minus <= fraction == -8'sd128;
            right_first  <= !fraction[7] && fraction != 8'sd0 || fraction == -8'sd128;
        end

    // t10: ranking centre e, reach of the rings, map line; the ROM looks up the words
    logic signed [10:0] e;
    logic [18:0]        line_base;

    assign e = 11'({1'b0, centre}) - 11'(centre_minus);

    always_ff @(posedge clk)
        if (point_at[10]) begin
            right_reach <= 5'(high - e);
            left_reach  <= 6'(e - low);
            line_base   <= horizontal ? 19'({iy[8:0], 4'd0}) + 19'({iy[8:0], 1'b0})
                                      : COLUMN_OFFSET + 19'({ix[9:0], 4'd0}) - 19'({ix[9:0], 1'b0});
        end

    // t11: request, and the shift that puts e in the middle of the window vector,
    // e + 1 - 36 (low div 36) = left reach + 1 + low mod 36
    logic [4:0] low_word;
    logic [4:0] high_word;
    logic [3:0] low_ninth;

    assign low_word  = rom_a[8:4];
    assign low_ninth = rom_a[3:0];
    assign high_word = rom_b[8:4];

    always_ff @(posedge clk)
        if (point_at[11]) begin
            bitmap_address <= (parity ? ROW_MAP_1 : ROW_MAP_0) + line_base + 19'(low_word);
            bitmap_words   <= 2'(high_word - low_word) + 2'd1;
            shift          <= 6'(left_reach) + 6'd1 + {low_ninth, 2'd0} + 6'(low[1:0]);
        end

    // Angle travels to the check

    always_ff @(posedge clk) begin
        if (point_at[6])  rotated_late <= rotated;
        if (point_at[10]) angle        <= rotated_late;
    end

    // t12: out
    assign point_push = point_at[LAST] && in_frame;
    assign skipped    = point_at[LAST] && !in_frame;

    logic unused;
    assign unused = ^{word[35:33], product0[33], product1[33:30], product0[15:0], rom_a[15:9], rom_b[15:9],
                      rom_b[3:0], low[10:2], high[1:0], high[10], less_one_turn[9],
                      less_two_turns[9]};

endmodule

`default_nettype wire
