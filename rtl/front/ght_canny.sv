// Streaming Canny: smoothing, gradient, CORDIC, non-maximum suppression, hysteresis
//
// Every stage takes a stream with one element per raster position and returns
// one element per element it takes. A 3x3 stage reads the two lines above from
// its line buffer, so its output for element n is the value centred on element
// n - W - 1. After the four window stages, output element n belongs to pixel
// n - 4W - 4. Elements near the borders carry garbage from the line wrap and
// are masked by the caller. The column tag is the line buffer address.
`default_nettype none

module ght_canny (
    input  wire logic        clk,
    input  wire logic        rst,
    input  wire logic        clear,
    input  wire logic [15:0] thresh_low,
    input  wire logic [15:0] thresh_high,

    input  wire logic        in_valid,
    input  wire logic [9:0]  in_col,
    input  wire logic [9:0]  in_pixel,

    output logic             out_valid,
    output logic             out_edge,
    output logic [8:0]       out_angle
);

    // Smoothing
    logic        sm_valid0, sm_valid1, sm_valid2, sm_valid;
    logic [9:0]  sm_col0, sm_col1, sm_col2, sm_col;
    logic [9:0]  sm_pixel0, sm_pixel1;
    logic [19:0] sm_lines;
    logic [11:0] sm_column [3];
    logic [11:0] sm_value;

    ght_line_buffer #(.WIDTH(20)) smooth_lines (
        .clk     (clk),
        .rd_en   (in_valid),
        .rd_addr (in_col),
        .rd_data (sm_lines),
        .wr_en   (sm_valid1),
        .wr_addr (sm_col1),
        .wr_data ({sm_lines[9:0], sm_pixel1})
    );

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            sm_valid0 <= 1'b0;
            sm_valid1 <= 1'b0;
            sm_valid2 <= 1'b0;
            sm_valid  <= 1'b0;
        end else begin
            sm_valid0 <= in_valid;
            sm_valid1 <= sm_valid0;
            sm_valid2 <= sm_valid1;
            sm_valid  <= sm_valid2;
        end

        sm_col0   <= in_col;
        sm_pixel0 <= in_pixel;
        sm_col1   <= sm_col0;
        sm_pixel1 <= sm_pixel0;

        if (sm_valid1) begin
            sm_column[0] <= sm_column[1];
            sm_column[1] <= sm_column[2];
            sm_column[2] <= 12'(sm_lines[19:10]) + {1'b0, sm_lines[9:0], 1'b0} + 12'(sm_pixel1);
        end
        sm_col2 <= sm_col1;

        sm_value <= 12'((14'(sm_column[0]) + {1'b0, sm_column[1], 1'b0}
                         + 14'(sm_column[2]) + 14'd2) >> 2);
        sm_col   <= sm_col2;
    end

    // Gradient
    logic               gr_valid0, gr_valid1, gr_valid2, gr_valid;
    logic [9:0]         gr_col0, gr_col1, gr_col2, gr_col;
    logic [11:0]        gr_value0, gr_value1;
    logic [23:0]        gr_lines;
    logic [13:0]        gr_weighted [3];
    logic signed [12:0] gr_rise [3];
    logic signed [15:0] gr_x, gr_y;

    ght_line_buffer #(.WIDTH(24)) gradient_lines (
        .clk     (clk),
        .rd_en   (sm_valid),
        .rd_addr (sm_col),
        .rd_data (gr_lines),
        .wr_en   (gr_valid1),
        .wr_addr (gr_col1),
        .wr_data ({gr_lines[11:0], gr_value1})
    );

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            gr_valid0 <= 1'b0;
            gr_valid1 <= 1'b0;
            gr_valid2 <= 1'b0;
            gr_valid  <= 1'b0;
        end else begin
            gr_valid0 <= sm_valid;
            gr_valid1 <= gr_valid0;
            gr_valid2 <= gr_valid1;
            gr_valid  <= gr_valid2;
        end

        gr_col0   <= sm_col;
        gr_value0 <= sm_value;
        gr_col1   <= gr_col0;
        gr_value1 <= gr_value0;

        if (gr_valid1) begin
            gr_weighted[0] <= gr_weighted[1];
            gr_weighted[1] <= gr_weighted[2];
            gr_weighted[2] <= 14'(gr_lines[23:12]) + {1'b0, gr_lines[11:0], 1'b0} + 14'(gr_value1);
            gr_rise[0]     <= gr_rise[1];
            gr_rise[1]     <= gr_rise[2];
            gr_rise[2]     <= $signed({1'b0, gr_value1}) - $signed({1'b0, gr_lines[23:12]});
        end
        gr_col2 <= gr_col1;

        gr_x   <= $signed({2'b0, gr_weighted[2]}) - $signed({2'b0, gr_weighted[0]});
        gr_y   <= 16'(gr_rise[0]) + (16'(gr_rise[1]) <<< 1) + 16'(gr_rise[2]);
        gr_col <= gr_col2;
    end

    // Magnitude and angle
    logic        mg_valid;
    logic [9:0]  mg_col;
    logic [15:0] mg_mag;
    logic [8:0]  mg_angle;

    ght_cordic #(.TAG_WIDTH(10)) cordic (
        .clk       (clk),
        .rst       (rst || clear),
        .in_valid  (gr_valid),
        .in_tag    (gr_col),
        .in_gx     (gr_x),
        .in_gy     (gr_y),
        .out_valid (mg_valid),
        .out_tag   (mg_col),
        .out_mag   (mg_mag),
        .out_angle (mg_angle)
    );

    // Direction across the edge, 0 to 3
    // Computed before the line buffer so that the neighbour select below is
    // driven from a register.
    logic [1:0] mg_direction;

    always_comb begin
        if      (mg_angle < 9'd30)  mg_direction = 2'd0;
        else if (mg_angle < 9'd90)  mg_direction = 2'd1;
        else if (mg_angle < 9'd150) mg_direction = 2'd2;
        else if (mg_angle < 9'd210) mg_direction = 2'd3;
        else if (mg_angle < 9'd270) mg_direction = 2'd0;
        else if (mg_angle < 9'd330) mg_direction = 2'd1;
        else if (mg_angle < 9'd390) mg_direction = 2'd2;
        else if (mg_angle < 9'd450) mg_direction = 2'd3;
        else                        mg_direction = 2'd0;
    end

    // Non-maximum suppression
    logic        nm_valid0, nm_valid1, nm_valid2, nm_valid3, nm_valid;
    logic [9:0]  nm_col0, nm_col1, nm_col;
    logic [15:0] nm_mag0, nm_mag1;
    logic [8:0]  nm_angle0, nm_angle1;
    logic [1:0]  nm_direction0, nm_direction1;
    logic [42:0] nm_lines;
    logic [15:0] nm_top [3];
    logic [15:0] nm_middle [3];
    logic [15:0] nm_bottom [3];
    logic [8:0]  nm_angles [2];
    logic [1:0]  nm_directions [2];
    logic [15:0] nm_centre, nm_forward, nm_backward;
    logic [8:0]  nm_angle3, nm_angle;
    logic        nm_strong, nm_weak;
    logic [9:0]  nm_col2, nm_col3;

    ght_line_buffer #(.WIDTH(43)) suppress_lines (
        .clk     (clk),
        .rd_en   (mg_valid),
        .rd_addr (mg_col),
        .rd_data (nm_lines),
        .wr_en   (nm_valid1),
        .wr_addr (nm_col1),
        .wr_data ({nm_lines[26:11], nm_mag1, nm_angle1, nm_direction1})
    );

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            nm_valid0 <= 1'b0;
            nm_valid1 <= 1'b0;
            nm_valid2 <= 1'b0;
            nm_valid3 <= 1'b0;
            nm_valid  <= 1'b0;
        end else begin
            nm_valid0 <= mg_valid;
            nm_valid1 <= nm_valid0;
            nm_valid2 <= nm_valid1;
            nm_valid3 <= nm_valid2;
            nm_valid  <= nm_valid3;
        end

        nm_col0       <= mg_col;
        nm_mag0       <= mg_mag;
        nm_angle0     <= mg_angle;
        nm_direction0 <= mg_direction;
        nm_col1       <= nm_col0;
        nm_mag1       <= nm_mag0;
        nm_angle1     <= nm_angle0;
        nm_direction1 <= nm_direction0;

        // Window shift
        if (nm_valid1) begin
            nm_top[0]        <= nm_top[1];
            nm_top[1]        <= nm_top[2];
            nm_top[2]        <= nm_lines[42:27];
            nm_middle[0]     <= nm_middle[1];
            nm_middle[1]     <= nm_middle[2];
            nm_middle[2]     <= nm_lines[26:11];
            nm_bottom[0]     <= nm_bottom[1];
            nm_bottom[1]     <= nm_bottom[2];
            nm_bottom[2]     <= nm_mag1;
            nm_angles[0]     <= nm_angles[1];
            nm_angles[1]     <= nm_lines[10:2];
            nm_directions[0] <= nm_directions[1];
            nm_directions[1] <= nm_lines[1:0];
        end
        nm_col2 <= nm_col1;

        // Neighbours across the edge
        nm_centre <= nm_middle[1];
        nm_angle3 <= nm_angles[0];
        case (nm_directions[0])
            2'd0: begin nm_forward <= nm_middle[2]; nm_backward <= nm_middle[0]; end
            2'd1: begin nm_forward <= nm_bottom[2]; nm_backward <= nm_top[0];    end
            2'd2: begin nm_forward <= nm_bottom[1]; nm_backward <= nm_top[1];    end
            2'd3: begin nm_forward <= nm_bottom[0]; nm_backward <= nm_top[2];    end
        endcase
        nm_col3 <= nm_col2;

        // Keep and classify
        nm_strong <= nm_centre > nm_forward && nm_centre >= nm_backward
                     && nm_centre >= thresh_high;
        nm_weak   <= nm_centre > nm_forward && nm_centre >= nm_backward
                     && nm_centre >= thresh_low && nm_centre < thresh_high;
        nm_angle  <= nm_angle3;
        nm_col    <= nm_col3;
    end

    // Hysteresis
    logic        hy_valid0, hy_valid1, hy_valid2;
    logic [9:0]  hy_col0, hy_col1;
    logic        hy_strong0, hy_strong1;
    logic [11:0] hy_lines;
    logic [2:0]  hy_top, hy_middle, hy_bottom;
    logic [1:0]  hy_weak;
    logic [8:0]  hy_angles [2];
    logic        hy_weak0, hy_weak1;
    logic [8:0]  hy_angle0, hy_angle1;

    ght_line_buffer #(.WIDTH(12)) hysteresis_lines (
        .clk     (clk),
        .rd_en   (nm_valid),
        .rd_addr (nm_col),
        .rd_data (hy_lines),
        .wr_en   (hy_valid1),
        .wr_addr (hy_col1),
        .wr_data ({hy_lines[10], hy_strong1, hy_weak1, hy_angle1})
    );

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            hy_valid0 <= 1'b0;
            hy_valid1 <= 1'b0;
            hy_valid2 <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            hy_valid0 <= nm_valid;
            hy_valid1 <= hy_valid0;
            hy_valid2 <= hy_valid1;
            out_valid <= hy_valid2;
        end

        hy_col0    <= nm_col;
        hy_strong0 <= nm_strong;
        hy_weak0   <= nm_weak;
        hy_angle0  <= nm_angle;
        hy_col1    <= hy_col0;
        hy_strong1 <= hy_strong0;
        hy_weak1   <= hy_weak0;
        hy_angle1  <= hy_angle0;

        if (hy_valid1) begin
            hy_top       <= {hy_lines[11], hy_top[2:1]};
            hy_middle    <= {hy_lines[10], hy_middle[2:1]};
            hy_bottom    <= {hy_strong1, hy_bottom[2:1]};
            hy_weak      <= {hy_lines[9], hy_weak[1]};
            hy_angles[0] <= hy_angles[1];
            hy_angles[1] <= hy_lines[8:0];
        end

        out_edge  <= hy_middle[1]
                     || (hy_weak[0] && (|hy_top || hy_middle[0] || hy_middle[2] || |hy_bottom));
        out_angle <= hy_angles[0];
    end

endmodule

`default_nettype wire
