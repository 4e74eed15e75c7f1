// Front end: capture FIFO reader, geometry check and Canny
//
// We read capture entries, count pixels and lines against the frame geometry
// held from the first pixel, and feed pixels to the Canny pipeline. After the
// frame's last line we feed 4W+4 blank elements so that every pixel of the
// frame gets its result, because the pipeline output runs 4W+4 elements behind
// its input. A frame that breaks the geometry or loses PIXCLK is dropped, its
// results stop and the pipeline is cleared.
`default_nettype none

module ght_frontend
    import ght_front_pkg::*;
(
    input  wire logic                   clk,
    input  wire logic                   rst,

    input  wire logic [9:0]             cfg_width,
    input  wire logic [8:0]             cfg_height,
    input  wire logic [15:0]            cfg_thresh_low,
    input  wire logic [15:0]            cfg_thresh_high,
    input  wire logic                   pixclk_running,

    input  wire logic                   entry_valid,
    output logic                        entry_ready,
    input  wire logic [ENTRY_WIDTH-1:0] entry_data,

    output logic                        pix_valid,
    output logic [9:0]                  pix_x,
    output logic [8:0]                  pix_y,
    output logic [9:0]                  pix_value,

    output logic                        res_valid,
    output logic [9:0]                  res_x,
    output logic [8:0]                  res_y,
    output logic                        res_edge,
    output logic [8:0]                  res_angle,

    output logic                        frame_start,
    output logic                        frame_last_pixel,
    output logic                        frame_done,
    output logic                        frame_drop,
    output logic [2:0]                  drop_reason
);

    // Entry register
    logic       entry_q_valid;
    logic [1:0] entry_kind;
    logic [9:0] entry_pixel;
    logic       running;

    always_ff @(posedge clk) begin
        if (rst) entry_q_valid <= 1'b0;
        else      entry_q_valid <= entry_valid && entry_ready;

        entry_kind  <= entry_data[11:10];
        entry_pixel <= entry_data[9:0];
        running     <= pixclk_running;
    end

    // Frame registers
    logic [9:0]  width;
    logic [15:0] thresh_low;
    logic [15:0] thresh_high;
    logic [9:0]  width_last;
    logic [8:0]  height_last;
    logic [9:0]  x_edge_last;
    logic [8:0]  y_edge_last;
    logic [11:0] flush_length;

    // Frame state
    logic        in_frame;
    logic        lines_done;
    logic        end_seen;
    logic        skipping;
    logic        results_done;
    logic [9:0]  in_x;
    logic [8:0]  in_y;
    logic [11:0] flush_left;

    // Entry decisions
    logic       is_pixel, is_line_end, is_frame_end, is_abort;
    logic       start, accept_pixel, line_close, last_line;
    logic       drop;
    logic [2:0] reason;

    assign is_pixel     = entry_q_valid && entry_kind == ENTRY_PIXEL;
    assign is_line_end  = entry_q_valid && entry_kind == ENTRY_LINE_END;
    assign is_frame_end = entry_q_valid && entry_kind == ENTRY_FRAME_END;
    assign is_abort     = entry_q_valid && entry_kind == ENTRY_ABORT;

    assign start        = is_pixel && !in_frame && !skipping && running;
    assign accept_pixel = is_pixel && in_frame && !lines_done && in_x != width;
    assign line_close   = (is_line_end || is_frame_end) && in_frame && !lines_done
                          && in_x == width;
    assign last_line    = in_y == height_last;

    // Hold the next frame in the FIFO while this one flushes
    assign entry_ready = !(in_frame && (end_seen || is_frame_end));

    always_comb begin
        drop   = 1'b0;
        reason = '0;
        if (in_frame) begin
            if (!running) begin
                drop   = 1'b1;
                reason = DROP_PIXCLK;
            end else if (is_abort) begin
                drop   = 1'b1;
                reason = DROP_OVERRUN;
            end else if (lines_done) begin
                if (is_pixel) begin
                    drop   = 1'b1;
                    reason = DROP_LONG_FRAME;
                end
            end else if (is_frame_end && !(line_close && last_line)) begin
                drop   = 1'b1;
                reason = DROP_SHORT_FRAME;
            end else if ((is_pixel && in_x == width) || (is_line_end && in_x != width)) begin
                drop   = 1'b1;
                reason = DROP_LINE_LENGTH;
            end
        end
    end

    // Frame copies of the register file outputs
    // The register file sits across the device and the thresholds go to the Canny
    // pipeline at the other end, so the outputs are sampled in every clock and the frame
    // registers take the samples under take_copy, a register of its own, to leave only
    // routing on the long paths. take_copy is high in the clock of the first pixel and
    // low for the rest of the frame, so a frame is judged by the register values of the
    // clock before it started, and they are in place for the checks of its second entry.
    // A drop raises it at once, because the next frame can start in the clock after it.
    logic [9:0]  sampled_width;
    logic [8:0]  sampled_height;
    logic [15:0] sampled_thresh_low;
    logic [15:0] sampled_thresh_high;
    logic        take_copy;

    always_ff @(posedge clk) begin
        sampled_width       <= cfg_width;
        sampled_height      <= cfg_height;
        sampled_thresh_low  <= cfg_thresh_low;
        sampled_thresh_high <= cfg_thresh_high;

        take_copy <= drop || !(in_frame || start);
        if (rst) take_copy <= 1'b1;

        if (take_copy) begin
            width        <= sampled_width;
            height_last  <= sampled_height - 9'd1;
            thresh_low   <= sampled_thresh_low;
            thresh_high  <= sampled_thresh_high;
            width_last   <= sampled_width - 10'd1;
            x_edge_last  <= sampled_width - 10'd5;
            y_edge_last  <= sampled_height - 9'd5;
            flush_length <= {sampled_width, 2'b00} + 12'd4;
        end
    end

    // Pipeline feed
    logic       feed_valid;
    logic       feed_real;
    logic [9:0] feed_col;
    logic [9:0] feed_pixel;
    logic [9:0] feed_x;
    logic [8:0] feed_y;
    logic [9:0] next_col;
    logic       clear;

    assign next_col = feed_col == width_last ? 10'd0 : feed_col + 10'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_frame         <= 1'b0;
            lines_done       <= 1'b0;
            end_seen         <= 1'b0;
            skipping         <= 1'b0;
            flush_left       <= '0;
            feed_valid       <= 1'b0;
            feed_real        <= 1'b0;
            frame_start      <= 1'b0;
            frame_last_pixel <= 1'b0;
            frame_done       <= 1'b0;
            frame_drop       <= 1'b0;
            drop_reason      <= '0;
            clear            <= 1'b0;
        end else begin
            feed_valid       <= 1'b0;
            feed_real        <= 1'b0;
            frame_start      <= 1'b0;
            frame_last_pixel <= 1'b0;
            frame_done       <= 1'b0;
            frame_drop       <= 1'b0;
            clear            <= 1'b0;

            if (drop) begin
                in_frame    <= 1'b0;
                skipping    <= reason == DROP_LINE_LENGTH || reason == DROP_LONG_FRAME;
                frame_drop  <= 1'b1;
                drop_reason <= reason;
                clear       <= 1'b1;
            end else if (start) begin
                in_frame     <= 1'b1;
                lines_done   <= 1'b0;
                end_seen     <= 1'b0;
                in_x         <= 10'd1;
                in_y         <= '0;
                frame_start  <= 1'b1;
                feed_valid   <= 1'b1;
                feed_real    <= 1'b1;
                feed_col     <= '0;
                feed_pixel   <= entry_pixel;
                feed_x       <= '0;
                feed_y       <= '0;
            end else if (in_frame) begin
                if (accept_pixel) begin
                    in_x       <= in_x + 10'd1;
                    feed_valid <= 1'b1;
                    feed_real  <= 1'b1;
                    feed_col   <= next_col;
                    feed_pixel <= entry_pixel;
                    feed_x     <= in_x;
                    feed_y     <= in_y;
                end else if (lines_done && flush_left != '0) begin
                    flush_left <= flush_left - 12'd1;
                    feed_valid <= 1'b1;
                    feed_col   <= next_col;
                    feed_pixel <= '0;
                end

                if (line_close) begin
                    in_x <= '0;
                    in_y <= in_y + 9'd1;
                    if (last_line) begin
                        lines_done       <= 1'b1;
                        frame_last_pixel <= 1'b1;
                        flush_left       <= flush_length;
                    end
                end

                if (is_frame_end) end_seen <= 1'b1;

                if (results_done && end_seen) begin
                    in_frame   <= 1'b0;
                    frame_done <= 1'b1;
                end
            end else if (skipping && (is_frame_end || is_abort || !running)) begin
                skipping <= 1'b0;
            end
        end
    end

    // Raw pixel stream
    always_ff @(posedge clk) begin
        if (rst) pix_valid <= 1'b0;
        else     pix_valid <= feed_real && !clear;

        pix_x     <= feed_x;
        pix_y     <= feed_y;
        pix_value <= feed_pixel;
    end

    // Canny
    logic       canny_valid;
    logic       canny_edge;
    logic [8:0] canny_angle;

    ght_canny canny (
        .clk         (clk),
        .rst         (rst),
        .clear       (clear),
        .thresh_low  (thresh_low),
        .thresh_high (thresh_high),
        .in_valid    (feed_valid && !clear),
        .in_col      (feed_col),
        .in_pixel    (feed_pixel),
        .out_valid   (canny_valid),
        .out_edge    (canny_edge),
        .out_angle   (canny_angle)
    );

    // Results in raster order
    // The first 4W+4 pipeline outputs belong to positions above the frame.
    logic [11:0] skip_left;
    logic [9:0]  out_x;
    logic [8:0]  out_y;
    logic        in_edge_area;

    assign in_edge_area = out_x >= 10'd4 && out_x <= x_edge_last
                    && out_y >= 9'd4 && out_y <= y_edge_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            res_valid    <= 1'b0;
            results_done <= 1'b0;
        end else begin
            res_valid <= 1'b0;

            // The frame registers are ready one clock after the start.
            if (start) begin
                out_x        <= '0;
                out_y        <= '0;
                results_done <= 1'b0;
            end else if (frame_start) begin
                skip_left <= flush_length;
            end else if (canny_valid && in_frame && !results_done) begin
                if (skip_left != '0) begin
                    skip_left <= skip_left - 12'd1;
                end else begin
                    res_valid <= 1'b1;
                    res_x     <= out_x;
                    res_y     <= out_y;
                    res_edge  <= canny_edge && in_edge_area;
                    res_angle <= canny_angle;
                    if (out_x == width_last) begin
                        out_x <= '0;
                        out_y <= out_y + 9'd1;
                        if (out_y == height_last) results_done <= 1'b1;
                    end else begin
                        out_x <= out_x + 10'd1;
                    end
                end
            end
        end
    end

endmodule

`default_nettype wire
