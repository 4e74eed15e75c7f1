// R-table staging, commit and load through SRAM port 3.
// The host stages points in a local RAM, and a commit is checked against its CRC
// here and then held until the next frame start, when it is copied into its slot.
// Every frame start then loads the frame's slot into the lanes and checks the
// slot's CRC again. One CRC-32 unit serves both checks, 16 bits a clock.
`default_nettype none

module ght_table_store (
    input  wire logic        clk,
    input  wire logic        rst,

    input  wire logic        stage_we,
    input  wire logic [8:0]  stage_index,
    input  wire logic [8:0]  stage_angle,
    input  wire logic [11:0] stage_dx,
    input  wire logic [11:0] stage_dy,
    output logic             stage_busy,

    input  wire logic        commit_valid,
    input  wire logic [4:0]  commit_slot,
    input  wire logic [8:0]  commit_points,
    input  wire logic [31:0] commit_crc,
    output logic             commit_ack,
    output logic      [2:0]  commit_status,
    output logic             commit_pending,
    output logic      [31:0] table_valid,

    input  wire logic        frame_start,
    input  wire logic [4:0]  slot,
    input  wire logic        mem_reset_event,

    output logic             req_valid,
    input  wire logic        req_ready,
    output logic             req_write,
    output logic      [18:0] req_addr,
    output logic      [35:0] req_wdata,
    input  wire logic        rsp_valid,
    input  wire logic [35:0] rsp_data,
    input  wire logic        wr_done,

    output logic             tbl_we,
    output logic      [8:0]  tbl_addr,
    output logic      [35:0] tbl_data,
    output logic      [8:0]  tbl_count,
    output logic             load_done,
    output logic             load_bad
);

    localparam logic [2:0] STATUS_DONE = 3'd0;
    localparam logic [2:0] STATUS_MISMATCH = 3'd4;
    localparam logic [2:0] STATUS_BUSY = 3'd5;
    localparam int MAX_POINTS = 384;
    localparam int IN_FLIGHT_LIMIT = 12;

    typedef enum logic [3:0] {
        IDLE,
        ACK_GAP,
        CHECK_READ,
        CHECK_FEED,
        CHECK_END,
        COPY_READ,
        COPY_SEND,
        COPY_DRAIN,
        LOAD_START,
        LOAD_COUNT,
        LOAD_POINTS,
        LOAD_END
    } state_t;

    state_t state = IDLE;

    // CRC-32, reflected, two bytes a step with the high byte first
    function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [15:0] half);
        logic [31:0] value;
        value = crc;
        for (int b = 1; b >= 0; b--) begin
            value = value ^ {24'd0, half[8*b +: 8]};
            for (int i = 0; i < 8; i++) value = (value >> 1) ^ (value[0] ? 32'hEDB88320 : 32'd0);
        end
        return value;
    endfunction

    logic [31:0] crc = '1;
    logic [1:0]  crc_phase = '0;
    logic [35:0] record = '0;
    logic        crc_clear;
    logic        feed;
    logic [35:0] feed_word;
    logic [15:0] half;

    always_comb begin
        case (crc_phase)
            2'd1:    half = {7'd0, record[8:0]};
            2'd2:    half = {{4{record[20]}}, record[20:9]};
            default: half = {{4{record[32]}}, record[32:21]};
        endcase
    end

    always_ff @(posedge clk) begin
        if (crc_clear) begin
            crc       <= '1;
            crc_phase <= '0;
        end else if (crc_phase == 2'd0) begin
            if (feed) begin
                record    <= feed_word;
                crc_phase <= 2'd1;
            end
        end else begin
            crc       <= crc_step(crc, half);
            crc_phase <= crc_phase + 1'b1;
        end
    end

    // Staging RAM
    logic [35:0] staging [512];
    logic [35:0] staged;
    logic [8:0]  staging_address;
    logic        pending = 1'b0;

    always_ff @(posedge clk) begin
        if (stage_we && !pending) staging[stage_index] <= {3'd0, stage_dy, stage_dx, stage_angle};
        staged <= staging[staging_address];
    end

    // Read data waiting for the CRC unit during a load
    logic        buffer_valid;
    logic [35:0] buffer_word;
    logic [4:0]  buffer_level;
    logic        buffer_clear;
    logic        buffer_push;
    logic        buffer_pop;
    logic        buffer_full;

    ght_sync_fifo #(.WIDTH(36), .DEPTH_LOG2(4)) load_buffer (
        .clk, .rst (buffer_clear), .push (buffer_push), .push_data (rsp_data), .full (buffer_full),
        .out_valid (buffer_valid), .pop (buffer_pop), .out_data (buffer_word), .level (buffer_level)
    );

    // Commit held for the copy
    logic [4:0]  pending_slot = '0;
    logic [8:0]  pending_points = '0;
    logic [31:0] pending_crc = '0;
    logic [31:0] valid_slots = '0;
    logic        ack = 1'b0;
    logic [2:0]  status = '0;

    // Frame loads
    logic        start_request = 1'b0;
    logic [4:0]  load_slot = '0;
    logic        loaded = 1'b0;
    logic        bad = 1'b0;
    logic [8:0]  count = '0;
    logic [31:0] stored_crc = '0;

    // Port
    logic        request_valid = 1'b0;
    logic        request_write = 1'b0;
    logic [18:0] request_address = '0;
    logic [35:0] request_data = '0;
    logic [9:0]  index = '0;
    logic [9:0]  received = '0;
    logic [5:0]  in_flight = '0;
    logic [18:0] slot_base;
    logic        taken;
    logic        write_back;

    assign taken = request_valid && req_ready;
    assign slot_base = 19'h78000 + {5'd0, (state == COPY_READ || state == COPY_SEND
                                            || state == COPY_DRAIN) ? pending_slot : load_slot, 9'd0};
    assign staging_address = index[8:0];

    // Broadcast to the lanes as the points come back
    logic        lane_we = 1'b0;
    logic [8:0]  lane_address = '0;
    logic [35:0] lane_data = '0;

    always_comb begin
        crc_clear    = 1'b0;
        feed         = 1'b0;
        feed_word    = staged;
        buffer_clear = rst || mem_reset_event;
        buffer_push  = 1'b0;
        buffer_pop   = 1'b0;
        write_back   = 1'b0;
        case (state)
            IDLE:        crc_clear = 1'b1;
            CHECK_FEED:  feed = crc_phase == 2'd0;
            LOAD_START:  begin
                crc_clear    = 1'b1;
                buffer_clear = 1'b1;
            end
            LOAD_POINTS, LOAD_END: begin
                buffer_push = state == LOAD_POINTS && rsp_valid && received < 10'(count);
                feed        = buffer_valid;
                feed_word   = buffer_word;
                buffer_pop  = buffer_valid && crc_phase == 2'd0;
            end
            COPY_DRAIN:  write_back = in_flight == '0;
            default:     ;
        endcase
    end

    always_ff @(posedge clk) begin
        ack     <= 1'b0;
        lane_we <= 1'b0;

        if (frame_start) begin
            start_request <= 1'b1;
            load_slot     <= slot;
        end

        // Writes and reads in flight on the port
        if (taken && !rsp_valid && !wr_done)        in_flight <= in_flight + 1'b1;
        else if (!taken && (rsp_valid || wr_done))  in_flight <= in_flight - 1'b1;

        if (taken) request_valid <= 1'b0;

        case (state)
            IDLE: begin
                if (commit_valid && pending) begin
                    ack    <= 1'b1;
                    status <= STATUS_BUSY;
                    state  <= ACK_GAP;
                end else if (commit_valid && (commit_points == '0 || commit_points > 9'(MAX_POINTS))) begin
                    ack    <= 1'b1;
                    status <= STATUS_MISMATCH;
                    state  <= ACK_GAP;
                end else if (commit_valid) begin
                    pending_slot   <= commit_slot;
                    pending_points <= commit_points;
                    pending_crc    <= commit_crc;
                    index          <= '0;
                    state          <= CHECK_READ;
                end else if (start_request) begin
                    start_request <= 1'b0;
                    bad           <= 1'b0;
                    index         <= '0;
                    if (pending) begin
                        valid_slots[pending_slot] <= 1'b0;
                        state <= COPY_READ;
                    end else begin
                        state <= LOAD_START;
                    end
                end
            end

            // The requester sees the ack a clock late, so its valid is ignored for one clock
            ACK_GAP: state <= IDLE;

            // Commit check over the staged points
            CHECK_READ: state <= CHECK_FEED;
            CHECK_FEED: begin
                if (feed) begin
                    index <= index + 1'b1;
                    state <= index + 1'b1 == 10'(pending_points) ? CHECK_END : CHECK_READ;
                end
            end
            CHECK_END: begin
                if (crc_phase == 2'd0 && !feed) begin
                    ack   <= 1'b1;
                    state <= ACK_GAP;
                    if (~crc == pending_crc) begin
                        status  <= STATUS_DONE;
                        pending <= 1'b1;
                    end else begin
                        status <= STATUS_MISMATCH;
                    end
                end
            end

            // Copy into the slot: points, then the count and the CRC
            COPY_READ: state <= COPY_SEND;
            COPY_SEND: begin
                if (!request_valid || taken) begin
                    request_valid   <= 1'b1;
                    request_write   <= 1'b1;
                    if (index < 10'(pending_points)) begin
                        request_address <= slot_base + 19'(index);
                        request_data    <= staged;
                    end else if (index == 10'(pending_points)) begin
                        request_address <= slot_base + 19'd510;
                        request_data    <= 36'(pending_points);
                    end else begin
                        request_address <= slot_base + 19'd511;
                        request_data    <= {4'd0, pending_crc};
                    end
                    index <= index + 1'b1;
                    state <= index == 10'(pending_points) + 10'd1 ? COPY_DRAIN : COPY_READ;
                end
            end
            COPY_DRAIN: begin
                if (!request_valid && write_back) begin
                    valid_slots[pending_slot] <= 1'b1;
                    pending <= 1'b0;
                    index   <= '0;
                    state   <= LOAD_START;
                end
            end

            // Load: the count first, then the points and the CRC word
            LOAD_START: begin
                received <= '0;
                if (!valid_slots[load_slot]) begin
                    bad    <= 1'b1;
                    count  <= '0;
                    state  <= LOAD_END;
                end else begin
                    request_valid   <= 1'b1;
                    request_write   <= 1'b0;
                    request_address <= slot_base + 19'd510;
                    state           <= LOAD_COUNT;
                end
            end
            LOAD_COUNT: begin
                if (rsp_valid) begin
                    index <= '0;
                    if (rsp_data[35:9] != '0 || rsp_data[8:0] == '0 || rsp_data[8:0] > 9'(MAX_POINTS)) begin
                        bad   <= 1'b1;
                        count <= '0;
                        state <= LOAD_END;
                    end else begin
                        count <= rsp_data[8:0];
                        state <= LOAD_POINTS;
                    end
                end
            end
            LOAD_POINTS: begin
                if ((!request_valid || taken) && index <= 10'(count)
                    && 7'(in_flight) + 7'(buffer_level) < 7'(IN_FLIGHT_LIMIT)) begin
                    request_valid   <= 1'b1;
                    request_write   <= 1'b0;
                    request_address <= slot_base + (index == 10'(count) ? 19'd511 : 19'(index));
                    index           <= index + 1'b1;
                end
                if (rsp_valid) begin
                    received <= received + 1'b1;
                    if (received < 10'(count)) begin
                        lane_we      <= 1'b1;
                        lane_address <= received[8:0];
                        lane_data    <= rsp_data;
                    end else begin
                        stored_crc <= rsp_data[31:0];
                        state      <= LOAD_END;
                    end
                end
            end
            LOAD_END: begin
                // The buffer's head register fills a clock after a push, so the
                // level must be empty too before the CRC is final
                if (!buffer_valid && buffer_level == '0 && crc_phase == 2'd0 && !request_valid) begin
                    if (!bad && ~crc != stored_crc) bad <= 1'b1;
                    if (bad || ~crc != stored_crc) count <= '0;
                    loaded <= 1'b1;
                    state  <= IDLE;
                end
            end

            default: state <= IDLE;
        endcase

        // A new frame takes the last one's table and verdict away at once
        if (frame_start) begin
            loaded <= 1'b0;
            bad    <= 1'b0;
        end

        // A memory reset restarts a copy from its first word and ends a load as bad
        if (mem_reset_event) begin
            request_valid <= 1'b0;
            in_flight     <= '0;
            if (state == COPY_READ || state == COPY_SEND || state == COPY_DRAIN) begin
                index <= '0;
                state <= COPY_READ;
            end else if (state == LOAD_START || state == LOAD_COUNT || state == LOAD_POINTS
                         || state == LOAD_END) begin
                bad    <= 1'b1;
                count  <= '0;
                loaded <= 1'b1;
                state  <= IDLE;
            end
        end

        if (rst) begin
            state         <= IDLE;
            pending       <= 1'b0;
            valid_slots   <= '0;
            start_request <= 1'b0;
            loaded        <= 1'b0;
            bad           <= 1'b0;
            count         <= '0;
            request_valid <= 1'b0;
            in_flight     <= '0;
            ack           <= 1'b0;
        end
    end

    assign stage_busy     = pending;
    assign commit_pending = pending;
    assign commit_ack     = ack;
    assign commit_status  = status;
    assign table_valid    = valid_slots;

    assign req_valid = request_valid;
    assign req_write = request_write;
    assign req_addr  = request_address;
    assign req_wdata = request_data;

    assign tbl_we    = lane_we;
    assign tbl_addr  = lane_address;
    assign tbl_data  = lane_data;
    assign tbl_count = loaded ? count : '0;
    assign load_done = loaded;
    assign load_bad  = bad;

    logic unused_signals;

    assign unused_signals = ^{buffer_full, record[35:33]};

endmodule

`default_nettype wire
