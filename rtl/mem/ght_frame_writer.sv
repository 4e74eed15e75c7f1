// Writes a frame's image, edge map, both one-bit maps and edge list to SRAM port 0.
// Each stream packs its words as the pixels and results arrive and queues them,
// and one request register takes the queues in a fixed order. The column map goes
// through a 36-row transpose RAM that is read, updated and written back for every
// result, and a band's words are queued as its last row passes. The writer stays
// busy until every word of its frame has been written, and it must not be given a
// new frame before then, because the queues and the column flush belong to one frame.
`default_nettype none

module ght_frame_writer (
    input  wire logic        clk,
    input  wire logic        rst,

    input  wire logic        frame_start,
    input  wire logic        frame_done,
    input  wire logic        frame_drop,
    input  wire logic        parity,
    input  wire logic        store_image,
    input  wire logic        mem_reset_event,

    input  wire logic        pix_valid,
    input  wire logic [9:0]  pix_x,
    input  wire logic [8:0]  pix_y,
    input  wire logic [9:0]  pix_value,

    input  wire logic        res_valid,
    input  wire logic [9:0]  res_x,
    input  wire logic [8:0]  res_y,
    input  wire logic        res_edge,
    input  wire logic [8:0]  res_angle,

    output logic             req_valid,
    input  wire logic        req_ready,
    output logic             req_write,
    output logic      [18:0] req_addr,
    output logic      [35:0] req_wdata,
    input  wire logic        rsp_valid,
    input  wire logic [35:0] rsp_data,
    input  wire logic        wr_done,

    output logic      [15:0] edges_available,
    output logic      [15:0] edges_total,
    output logic             edges_final,
    output logic             edge_overflow,
    output logic             writer_overrun,
    output logic             busy
);

    localparam int EDGE_CAP = 32768;

    // Frame state
    logic frame_parity = 1'b0;
    logic frame_image = 1'b0;
    logic active = 1'b0;
    logic overrun = 1'b0;
    logic overflow = 1'b0;
    logic final_count = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            active      <= 1'b0;
            final_count <= 1'b0;
        end else if (frame_start) begin
            active       <= 1'b1;
            final_count  <= 1'b0;
            frame_parity <= parity;
            frame_image  <= store_image;
        end else if (frame_done || frame_drop) begin
            active      <= 1'b0;
            final_count <= 1'b1;
        end
    end

    logic pixel_in;
    logic result_in;

    assign pixel_in  = pix_valid && active && frame_image;
    assign result_in = res_valid && active;

    // Region bases for the frame's parity, the column map and list ones are set at frame start
    logic [18:0] image_base, edge_map_base, row_map_base;

    assign image_base    = frame_parity ? 19'h1A000 : 19'h00000;
    assign edge_map_base = frame_parity ? 19'h47000 : 19'h34000;
    assign row_map_base  = frame_parity ? 19'h5E800 : 19'h5A000;

    // Image words, three pixels each
    logic [29:0] image_word = '0;
    logic [1:0]  image_slot = '0;
    logic [7:0]  image_index = '0;
    logic [17:0] image_line = '0;
    logic        image_open = 1'b0;
    logic        image_push;
    logic [54:0] image_entry;
    logic        frame_end;

    assign frame_end = frame_done || frame_drop;

    always_comb begin
        image_push  = 1'b0;
        image_entry = {image_base + 19'(image_line) + 19'(image_index), 6'd0, image_word};
        if (pixel_in && pix_x == 10'd0 && image_open) begin
            image_push = 1'b1;
        end else if (pixel_in && image_slot == 2'd2) begin
            image_push  = 1'b1;
            image_entry = {image_base + 19'(image_line) + 19'(image_index), 6'd0,
                           pix_value, image_word[19:0]};
        end else if (frame_end && image_open) begin
            image_push = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || frame_start) begin
            image_open <= 1'b0;
            image_slot <= '0;
        end else if (pixel_in) begin
            if (pix_x == 10'd0) begin
                image_line  <= {2'd0, pix_y, 7'd0} + {3'd0, pix_y, 6'd0} + {5'd0, pix_y, 4'd0}
                               + {7'd0, pix_y, 2'd0} + {8'd0, pix_y, 1'b0};
                image_index <= '0;
                image_word  <= {20'd0, pix_value};
                image_slot  <= 2'd1;
                image_open  <= 1'b1;
            end else if (image_slot == 2'd2) begin
                image_index <= image_index + 1'b1;
                image_slot  <= 2'd0;
                image_open  <= 1'b0;
            end else begin
                if (image_slot == 2'd0) image_word <= {20'd0, pix_value};
                else                    image_word[19:10] <= pix_value;
                image_slot <= image_slot + 1'b1;
                image_open <= 1'b1;
            end
        end else if (frame_end) begin
            image_open <= 1'b0;
        end
    end

    // Edge map words, four results each
    logic [26:0] edge_map_word = '0;
    logic        edge_map_push;
    logic [54:0] edge_map_entry;
    logic [8:0]  edge_code;

    assign edge_code      = res_edge ? res_angle : 9'h1FF;
    assign edge_map_push  = result_in && res_x[1:0] == 2'd3;
    assign edge_map_entry = {edge_map_base + {3'd0, res_y, 7'd0} + {5'd0, res_y, 5'd0}
                             + 19'(res_x[9:2]), edge_code, edge_map_word};

    always_ff @(posedge clk) begin
        if (result_in) begin
            case (res_x[1:0])
                2'd0:    edge_map_word[8:0] <= edge_code;
                2'd1:    edge_map_word[17:9] <= edge_code;
                2'd2:    edge_map_word[26:18] <= edge_code;
                default: ;
            endcase
        end
    end

    // Row map words, 36 results each, the last word of a line is short
    logic [35:0] row_word = '0;
    logic [5:0]  row_bit = '0;
    logic [4:0]  row_index = '0;
    logic [8:0]  row_line = '0;
    logic        row_open = 1'b0;
    logic        row_push;
    logic [54:0] row_entry;
    logic [35:0] row_word_next;

    always_comb begin
        row_word_next = (row_bit == 6'd0 || res_x == 10'd0) ? 36'd0 : row_word;
        row_word_next[res_x == 10'd0 ? 6'd0 : row_bit] = res_edge;

        row_push  = 1'b0;
        row_entry = {row_map_base + {6'd0, row_line, 4'd0} + {9'd0, row_line, 1'b0}
                     + 19'(row_index), row_word};
        if (result_in && res_x == 10'd0 && row_open) begin
            row_push = 1'b1;
        end else if (result_in && row_bit == 6'd35) begin
            row_push = 1'b1;
            row_entry[35:0] = row_word_next;
        end else if (frame_end && row_open) begin
            row_push = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || frame_start) begin
            row_open <= 1'b0;
            row_bit  <= '0;
        end else if (result_in) begin
            row_word <= row_word_next;
            if (res_x == 10'd0) begin
                row_line  <= res_y;
                row_index <= '0;
                row_bit   <= 6'd1;
                row_open  <= 1'b1;
            end else if (row_bit == 6'd35) begin
                row_index <= row_index + 1'b1;
                row_bit   <= '0;
                row_open  <= 1'b0;
            end else begin
                row_bit  <= row_bit + 1'b1;
                row_open <= 1'b1;
            end
        end else if (frame_end) begin
            row_open <= 1'b0;
        end
    end

    // Column map: row and band of the current result
    logic [5:0] band_row = '0;
    logic [3:0] band = '0;
    logic [5:0] band_row_now;
    logic [3:0] band_now;
    logic [9:0] last_x = '0;

    always_comb begin
        band_row_now = band_row;
        band_now     = band;
        if (res_x == 10'd0) begin
            if (res_y == 9'd0) begin
                band_row_now = '0;
                band_now     = '0;
            end else if (band_row == 6'd35) begin
                band_row_now = '0;
                band_now     = band + 1'b1;
            end else begin
                band_row_now = band_row + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (result_in) begin
            band_row <= band_row_now;
            band     <= band_now;
            if (res_y == 9'd0) last_x <= res_x;
        end
    end

    // Transpose RAM, read then written back a clock later
    logic [35:0] transpose [1024];
    logic [35:0] transpose_read;
    logic [9:0]  transpose_address;
    logic        update_valid = 1'b0;
    logic [9:0]  update_x = '0;
    logic [5:0]  update_row = '0;
    logic        update_edge = 1'b0;
    logic [35:0] update_word;

    // Band flush after the frame's last result
    logic        flushing = 1'b0;
    logic [9:0]  flush_x = '0;
    logic        flush_read = 1'b0;
    logic        flush_step;
    logic [9:0]  column_level;

    assign flush_step = flushing && column_level < 10'd500;
    assign transpose_address = flushing ? flush_x : res_x;

    always_ff @(posedge clk) begin
        if (result_in || flush_step) transpose_read <= transpose[transpose_address];
        if (update_valid) transpose[update_x] <= update_word;
    end

    always_comb begin
        update_word = update_row == 6'd0 ? 36'd0 : transpose_read;
        update_word[update_row] = update_edge;
    end

    always_ff @(posedge clk) begin
        update_valid <= result_in && !rst;
        update_x     <= res_x;
        update_row   <= band_row_now;
        update_edge  <= res_edge;
    end

    always_ff @(posedge clk) begin
        flush_read   <= flush_step && !rst;
        if (rst || frame_start) begin
            flushing <= 1'b0;
        end else if (frame_done && band_row != 6'd35) begin
            flushing   <= 1'b1;
            flush_x    <= '0;
        end else if (flush_step) begin
            flush_x <= flush_x + 1'b1;
            if (flush_x == last_x) flushing <= 1'b0;
        end
    end

    // Registered on the way to the queue, since the RAM output has no register
    logic        column_push = 1'b0;
    logic [35:0] column_entry = '0;

    always_ff @(posedge clk) begin
        column_push  <= ((update_valid && update_row == 6'd35) || flush_read) && !rst;
        column_entry <= flush_read ? transpose_read : update_word;
    end

    // Edge list entries
    logic [15:0] edge_count = '0;
    logic        list_push;

    assign list_push = result_in && res_edge && edge_count != 16'(EDGE_CAP);

    always_ff @(posedge clk) begin
        if (rst || frame_start) begin
            edge_count <= '0;
            overflow   <= 1'b0;
        end else if (result_in && res_edge) begin
            if (edge_count != 16'(EDGE_CAP)) edge_count <= edge_count + 1'b1;
            else overflow <= 1'b1;
        end
    end

    // Queues
    logic        image_full, edge_map_full, row_full, column_full, list_full;
    logic        image_ready, edge_map_ready, row_ready, column_ready, list_ready;
    logic        image_pop, edge_map_pop, row_pop, column_pop, list_pop;
    logic [54:0] image_head, edge_map_head, row_head;
    logic [35:0] column_head;
    logic [27:0] list_head;
    logic [4:0]  image_level, edge_map_level, row_level;
    logic [9:0]  list_level;

    ght_sync_fifo #(.WIDTH(55), .DEPTH_LOG2(4)) image_queue (
        .clk, .rst, .push (image_push), .push_data (image_entry), .full (image_full),
        .out_valid (image_ready), .pop (image_pop), .out_data (image_head), .level (image_level)
    );

    ght_sync_fifo #(.WIDTH(55), .DEPTH_LOG2(4)) edge_map_queue (
        .clk, .rst, .push (edge_map_push), .push_data (edge_map_entry),
        .full (edge_map_full), .out_valid (edge_map_ready), .pop (edge_map_pop),
        .out_data (edge_map_head), .level (edge_map_level)
    );

    ght_sync_fifo #(.WIDTH(55), .DEPTH_LOG2(4)) row_queue (
        .clk, .rst, .push (row_push), .push_data (row_entry), .full (row_full),
        .out_valid (row_ready), .pop (row_pop), .out_data (row_head), .level (row_level)
    );

    ght_sync_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) column_queue (
        .clk, .rst, .push (column_push), .push_data (column_entry),
        .full (column_full), .out_valid (column_ready), .pop (column_pop),
        .out_data (column_head), .level (column_level)
    );

    ght_sync_fifo #(.WIDTH(28), .DEPTH_LOG2(9)) list_queue (
        .clk, .rst, .push (list_push), .push_data ({res_angle, res_y, res_x}),
        .full (list_full), .out_valid (list_ready), .pop (list_pop), .out_data (list_head),
        .level (list_level)
    );

    always_ff @(posedge clk) begin
        if (rst || frame_start) begin
            overrun <= 1'b0;
        end else if ((image_push && image_full) || (edge_map_push && edge_map_full)
                     || (row_push && row_full) || (column_push && column_full)
                     || (list_push && list_full)) begin
            overrun <= 1'b1;
        end
    end

    // Column and list addresses follow the order in which words leave
    logic [9:0]  column_x = '0;
    logic [18:0] column_band_start = '0;
    logic [18:0] column_address = '0;
    logic [18:0] list_address = '0;
    logic [18:0] start_column_base;
    logic [18:0] start_list_base;

    assign start_column_base = (parity ? 19'h5E800 : 19'h5A000) + 19'h021C0;
    assign start_list_base   = parity ? 19'h70000 : 19'h68000;

    // Request register and the tags of the writes in flight
    logic        request_valid = 1'b0;
    logic [18:0] request_address = '0;
    logic [35:0] request_data = '0;
    logic        request_edge = 1'b0;
    logic        load;
    logic        tag_space = 1'b1;

    logic [1:0]  tags [64];
    logic [6:0]  tag_write = '0;
    logic [6:0]  tag_read = '0;
    logic [15:0] available = '0;

    assign load = (!request_valid || req_ready) && tag_space;

    always_comb begin
        image_pop    = 1'b0;
        edge_map_pop = 1'b0;
        row_pop      = 1'b0;
        column_pop   = 1'b0;
        list_pop     = 1'b0;
        if (load) begin
            if (image_ready)         image_pop = 1'b1;
            else if (edge_map_ready) edge_map_pop = 1'b1;
            else if (row_ready)      row_pop = 1'b1;
            else if (column_ready)   column_pop = 1'b1;
            else if (list_ready)     list_pop = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || mem_reset_event) begin
            request_valid <= 1'b0;
        end else if (load) begin
            request_valid <= image_pop || edge_map_pop || row_pop || column_pop || list_pop;
            request_edge  <= list_pop;
            if (image_pop) begin
                request_address <= image_head[54:36];
                request_data    <= image_head[35:0];
            end else if (edge_map_pop) begin
                request_address <= edge_map_head[54:36];
                request_data    <= edge_map_head[35:0];
            end else if (row_pop) begin
                request_address <= row_head[54:36];
                request_data    <= row_head[35:0];
            end else if (column_pop) begin
                request_address <= column_address;
                request_data    <= column_head;
            end else begin
                request_address <= list_address;
                request_data    <= {8'd0, list_head};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst || frame_start) begin
            column_x          <= '0;
            column_band_start <= start_column_base;
            column_address    <= start_column_base;
            list_address      <= start_list_base;
        end else begin
            if (column_pop) begin
                if (column_x == last_x) begin
                    column_x          <= '0;
                    column_band_start <= column_band_start + 1'b1;
                    column_address    <= column_band_start + 1'b1;
                end else begin
                    column_x       <= column_x + 1'b1;
                    column_address <= column_address + 19'd14;
                end
            end
            if (list_pop) list_address <= list_address + 1'b1;
        end
    end

    // Completed list entries of this frame, in order
    always_ff @(posedge clk) begin
        // Room for another write, a clock late and one tag short, because at most one
        // write is issued a clock. This keeps the tag subtraction off the load path.
        tag_space <= (tag_write - tag_read) < 7'd62;

        if (rst || mem_reset_event) begin
            tag_write <= '0;
            tag_read  <= '0;
            tag_space <= 1'b1;
        end else begin
            if (request_valid && req_ready) begin
                tags[tag_write[5:0]] <= {frame_parity, request_edge};
                tag_write <= tag_write + 1'b1;
            end
            if (wr_done && tag_write != tag_read) tag_read <= tag_read + 1'b1;
        end

        if (rst || frame_start) begin
            available <= '0;
        end else if (wr_done && tag_write != tag_read && tags[tag_read[5:0]] == {frame_parity, 1'b1}) begin
            available <= available + 1'b1;
        end
    end

    // Words of the frame not yet written: in the pipelines, the queues, the
    // request register or in flight. A queue's level misses the word in its head
    // register, so that is checked as well.
    logic holding;

    assign holding = active || flushing || flush_read || update_valid || column_push
                     || image_ready || edge_map_ready || row_ready || column_ready || list_ready
                     || image_level != '0 || edge_map_level != '0 || row_level != '0
                     || column_level != '0 || list_level != '0
                     || request_valid || tag_write != tag_read;

    always_ff @(posedge clk) busy <= holding && !rst;

    assign req_valid       = request_valid;
    assign req_write       = 1'b1;
    assign req_addr        = request_address;
    assign req_wdata       = request_data;
    assign edges_available = available;
    assign edges_total     = edge_count;
    assign edges_final     = final_count;
    assign edge_overflow   = overflow;
    assign writer_overrun  = overrun;

    logic unused_inputs;

    assign unused_inputs = ^{rsp_valid, rsp_data};

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (!rst)
            assert (7'(tag_write - tag_read) <= 7'd63)
                else $error("frame writer: more than 63 writes in flight");

    always_ff @(posedge clk)
        if (!rst)
            assert (!(frame_start && holding))
                else $error("frame writer: frame started with words of the last frame unwritten");
`endif

endmodule

`default_nettype wire
